r22 and r23: hold cells for hold repair alone, a finer tap ECO, the slice's leaves upsized
=========================================================================================

Runs: r22 is the build of commit 67c00e0 in a work tree of its own (eight threads), its top's tap
ECO then run again with the script of commit ba5fea8; r23 is the build of commit d3049d3 in
another, every level rebuilt. Both start from r21's folders; a fresh work tree's stamps name its own paths, so every
stage ran again, and the partitions came out as r21's where their inputs had not changed (r22's
slice and endpoint byte for byte, r23's endpoint byte for byte as r20's).

Changes
-------

* r22: the top's RVT hold cells are free for hold repair alone: the clock stage frees them around
  its hold repair, and the routed ECO repairs hold in a pass of its own, setup repair there by
  sizing only and without slew or load repair (commits 01941b9 and 67c00e0).
* r22: where pads alone do not bring the early branches within the tap ECO's 12 ps, each branch
  tries its driver in LVT and in RVT with no pad and keeps what came nearest (commit ba5fea8).
* r23: the slice's clock stage upsizes every leaf buffer whose registers see over 55 ps at SS on
  the placement's estimate, BUFx4 to BUFx8 to BUFx12 (commit d3049d3): 84 leaves.

Results
-------

::

    r22  eyre_phu  tap ECO: pads overshot at 13.2 ps (SS) for four rounds; both branch drivers in
                   LVT with no pad then gave 4.7 ps at SS and 10.7 at FF; routed +2.1 / +12.6 ps
                   sign-off --only: electrical 2 pins over (rebuffer34193/A 326.1 ps against
                   320); slack setup -12.2 ps on 2 suspend inputs, hold +4.7 ps; mode shift meets
                   own check: hold buffers 7.52% (12,027 cells; 3,337 BUFx2 and 2,032 BUFx4 of
                   RVT among them, from a repair that was not traced)

    r23  phu_slice     flow routed wns -6.0 ps (rsm_data[404]), hold +5.5 ps; 84 leaves upsized
         phu_endpoint  as r20 (SIGNOFF PASS)
         eyre_phu      flow routed +6.0 / +13.3 ps; taps within the ECO's aim without pads
                       (10.8 ps at SS, 11.8 at FF)
                       sign-off --only: PASS parasitics; slack passes every item (setup +11.5 ps,
                       hold +3.6 ps; the pending row fails, as nothing fails under it now);
                       FAIL electrical, 6 pins over (rebuffer37012/A 339.1 ps, port_buffer32120/A
                       336.3 ps against 320)
         own checks    hold buffers 0.78% / 1.22% / 6.38%; SLVT 24.0% / 13.6% / 11.6%
         flat          setup func -3.6 ps (18 ends from the endpoint to the die's ports), shift
                       +32.0 ps; hold SS -3.4 ps (1 end), FF -11.4 ps (457 ends from the die's
                       ports into the top)
         clock         taps 6.4 / 7.3 ps, skew 66.4 / 60.3 ps, insertion 628.6 / 437.2 ps (all
                       pass); clock slew: 4 pins over 100 ps at every corner, the slices'
                       clock_macro_6_pin/A at 111.5 ps (r21 88.2 ps)
         overflow      968 / 247 / 3,445 tracks after the tree (r19 433 / 491 / 2,717)

What it shows
-------------

Keeping the hold cells for hold repair took the slew misuse away (r21: 973 HB1xp67 on long nets,
eight pins up to 417.6 ps, mode shift -179.9 ps at the top), and the top's hold buffers stay under
7% in r23 (6.38%). The last pins over the slew limit sit on nets that the hold pass loaded after
the last slew repair; a third pass of slew repair was written and not built in time (commits
159add1 and f9a83a4).

Flat hold at FF now misses at the die's inputs, which the top's own timing through the views holds
by 10 ps and more. Its constraints count the ports from the mean of the top's registers, flat timing
from the mean of all the unit's registers, which is the likely cause; that, and why the RVT buffers
of r19 met flat hold by 1.8 ps at the same ports, was not traced.

The slices' ``clock_macro_6_pin``, which clocks one SRAM from a feed chosen near the mean
arrival, went from 88.2 ps (r21) to 111.5 ps. The leaf upsizing changes the arrivals that the feed
choice reads, which may have moved the feed; this was not traced. The feed choice does not look at
the edge that it leaves at the pin.

Whole sign-off of the slice
---------------------------

The slice's whole sign-off of run r21 passed every check but clocks: two register clock pins at
69.0 ps at TT against 60 (``u_window.entry[34].data[153]``, behind a BUFx4 leaf). On r23, with the
leaves upsized, the first whole run failed clocks only on the pending row that nothing failed under
any more; with that row gone, the second run with ``--record`` signs the slice off:

::

    PASS size, structure, placement, design, crossings, lvs, grid, electrical, parasitics,
         slack, corners, equiv, rtl, coverage, bench, power, macros, ir, routing, gatesim,
         exceptions, clocks, constrained, sdc, drc, mutants, goals
    N/A  rebuilt, frozen, lock, antenna, levels, faults, record (15 figures written)
    figures: synth_cells=59371 cell_area_um2=16725 power_mw=106.93 setup_slack_ns=0.013119
             hold_slack_ns=0.002163
    SIGNOFF PASS phu_slice: 27 passed

The run was made in the work tree of commit d3049d3, beside which the locked limits are not found,
so its lock check had nothing to compare; ``signoff lock`` passes in the project.
