r21: record gates nearer the root, the drops on BUFx24, the top's hold cells
============================================================================

Runs: the workspace build of commit 4c5a751 (eight threads): every level on r20's budgets, with

* the slice's record output gates fed one level nearer the root, and its root buffer back where the
  tree builder puts it (commit b5872ac);
* the top's hold repair on RVT hold cells in place of RVT buffers, in every repair of the clock,
  route and tap ECO stages (commit ac4cf0c);
* the tap ECO routing again the nets that the router leaves with violations (commit d34d448).

The drops of the H-tree were first driven by BUFx24 (commit 93cefba), which stopped the tap ECO;
commit 4c5a751 took that back and the top was built again from its clock stage.

Sign-off's parasitics, slack and electrical checks of the slice and the top (``--only``), the own
checks, flat timing, the clock targets, the clock slew and the crossing budgets. The endpoint came
out byte for byte as in r20 (same ``final.def`` and ``final.gds``), so its sign-off of r20 holds.

Results
-------

::

    phu_slice     flow routed wns -11.3 ps (rsm_data[404] alone), hold +3.9 ps (r20 -27.6 / +2.6)
                  sign-off --only: parasitics, electrical, slack pass (setup +10.8, hold +3.8 ps)
    phu_endpoint  as r20 (SIGNOFF PASS)
    eyre_phu      tap ECO with BUFx24 drops: taps 18.3 ps apart at SS before it; after four rounds
                  12.1 ps at SS against its aim of 12.0, and the stage stopped
                  with BUFx12 drops again: routed +0.3 / +10.8 ps after two rounds (10.7 ps at SS,
                  1.6 at FF on the ECO's own extraction)
                  sign-off --only: FAIL electrical (8 pins, load_slew58472/A 417.6 ps against 320);
                  OPEN slack: setup -11.2 ps at SS (u_slice0/rec_data[146] to the endpoint, 8 ends),
                  output setup in mode shift -179.9 ps (scan_en to scan_out[0], 15 ends); hold +3.6

    own checks    hold buffers 0.82% / 1.22% / 4.88% (top: 7,839 cells, 567.7 um2; r20 11.44%)
                  SLVT 23.4% / 13.6% / 7.4%
    flat          FAIL setup func -21.8 ps (334 ends from the endpoint to the die's ports), hold FF
                  -14.4 ps (991 ends from the die's ports into the top), setup shift -248.1 ps
    clock         PASS clock slew at every corner and mode (0 of 186,131 pins over 100 ps);
                  taps 15.3 ps at SS (FAIL by 0.3 ps) and 6.0 at FF; skew 85.1 / 69.1 ps;
                  insertion 645.5 / 448.6 ps (PASS)
    crossings     partition side: all groups pass but the slice's resume outputs' hold (-12.4 ps
                  at SS, -27.3 at FF) and the endpoint's shader outputs' hold at FF (-4.7 ps)

What it shows
-------------

The record gates did what they were for: the slice's record outputs meet on the flow's timer, and
the record crossings, -18.2 ps flat in r20, are within 12.0 ps (slice 0 to the endpoint). The
slice's clock tree changed with r20's placement (3,020 buffers, depth 10 to 13, against r19's
2,125 and 9 to 11), at the same latest register (376.8 ps against 377.2); the flat insertion is
645.5 ps. With the root buffer where the builder puts it, no pin of the clock tree is over 100 ps
at any corner, the first time since r14: the builder put the root 30 um south of the pin (81.3,
120.4 um) and the pin's net runs straight down its M5 track, where r19's ran a 68 um detour to a
root 13 um east. Nothing in the flow holds the net to that route, so a later placement may lose
it.

With the RVT hold cells free for every repair, hold repair used them well (HB1xp67 to HB4xp67,
7,839 cells, 4.88% of the top) but slew, load and setup repair used HB1xp67 as a buffer, on the
endpoint's shader output nets and on the top's scan output nets: eight pins over the slew limit,
the shift miss behind four of them, and flat setup misses from the endpoint to the die's ports.
The hold cells are now for hold repair alone (commit 67c00e0, run r22).

BUFx24 on the drops took the slices' taps 12.5 ps earlier at SS and 10 ps at FF, so the endpoint's
branch, 10 ps early at SS and 13 at FF, took no pad within the tap ECO's aim at both corners; it
was not needed for the clock slew, which passes with BUFx12.
