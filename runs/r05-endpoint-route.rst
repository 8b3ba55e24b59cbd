r05: clock tree and routing of the endpoint
===========================================

Run: the new clock tree and route stages on ``phu_endpoint`` at commit c5aa7e2, slow corner, and a
trial in a scratch folder that also allowed M6 and M7 for signals.

The clock tree has 503 buffers, a mean insertion of 304 ps and 14 ps of skew in the tree itself,
55.6 ps between registers as timed with derates. Hold repair added 2,994 cells (235.6 um2), and
the hold-buffer check counts 4,313 buffers named by the repair, placement's included, at 5.8% of
cell area against 7%. Setup fell from -15 ps placed to -127 ps after the tree.

The global route on M2 to M5, the partition's layers, overflows on 52,283 tracks over 21,716 gcell
edges, with M3 at 92% and M5 at 97% of capacity. The endpoint is a 13.8 um by 606 um column, and
most of its wiring runs north to south between the slice links on its west edge and the shader
ports on its east edge, so the two vertical layers cannot carry it. With M6 and M7 allowed, the
trial routed with one violation (RightWayOnGridOnly on ``clk`` at its M5 pin), 78,966 fill cells,
and a GDS of 500,020 instances. After extraction it missed setup by 142.7 ps and hold by 10 ps at
the slow corner and 26 ps at the fast one.

Paths that the tree exposed:

- ``rec<s>_slice_valid`` reaches the record queues' clock-gate enables, whose clock comes 140 to
  160 ps before the registers'. These miss setup by up to 204 ps against the 537 ps input budget.
- The partition inputs have a hold budget of -15 ps, so every register away from the mean clock
  arrival needs delay on its input. That is where most of the hold cells go, and on ``rst_n`` two
  of them broke setup by 106 ps.

What follows: the endpoint's outline needs more width or fewer layers' worth of vertical wiring
(a wider strip at the same utilization, or signals on M6 and M7 at this level, which the
specification does not allow today); the clock-gate enables need a registered source or their own
budget; the hold budget of the partition inputs needs to follow the tree. All three are listed in
``signoff/pending``.
