r01: first synthesis and the resume window size
================================================

Run: synthesis of every level at 714 ps at the slow corner, with the slice at 40, 48, 50 and 64
resume window entries (commit 1c5450c, RTL as first written).

The plan sets ``RESUME_WINDOW`` after the first synthesis so that the unit comes nearest 295,000
cells. Each window entry is 466 flops and its share of the age matrix and grant, so a slice grows
by about 800 cells an entry near 48 and by about 1,000 near 64, where the age matrix starts to
show.

============ ================ ============ ============ =============================
level        entries          cells        registers    unit total
============ ================ ============ ============ =============================
phu_slice    40               50,934       25,342       261,496
phu_slice    48               57,314       29,506       287,016
phu_slice    50               59,178       30,557       293,472
phu_slice    64               73,734       38,032       351,696
phu_endpoint                  20,675       11,883
eyre_phu     own logic        36,085       20,562
============ ================ ============ ============ =============================

At 51 entries the total would be about 297,200, so 50 entries give the nearest total and were
chosen. The top has 36,085 cells of its own against the plan's 25,000 (about 30,000 with the
resume queues). Its registers alone are 20,562: the eight resume queues hold 14,880 of them and
the suspend and resume port registers most of the rest. The endpoint has 20,675 against 30,000.
Both planned figures are corrected in the specification, section Sizes. No function was added or
removed to move a count.
