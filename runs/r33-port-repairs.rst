r33: the port repairs after the freeze, laid out
================================================

Run r33 is the build of commit 22e8d2c in a new build folder on eight threads: synthesis, outline
and every level from the floorplan on. The slice came out byte for byte as run r25's (its final DEF
and its outline unchanged); the endpoint and the top are new layouts. Later commits change the
testbench, the documents, CI and the pending list, and build the same layouts. Sign-off's
parasitics and slack checks ran with ``--only`` on the endpoint, and with the electrical check on
the top; flat timing, the clock targets, the clock slew and the crossing budgets ran on those
extractions and the slice's. The whole sign-off runs of every level are below.

The repairs
-----------

Four faults at the ports, each seen in a simulation of the RTL at RESUME_WINDOW 50, changed the
RTL of the endpoint and the top. The slice's RTL is unchanged.

* Commits on several commit ports for the same slices. A commit port keeps its lane commits in
  one two-entry queue, and the commit decoder's round robin for a slice granted a port's head only
  while the slice held a commit credit. A head for a busy slice held back the port's commits for
  the other slices, and with commits on random ports the unit settled at 1.60 to 1.71 handoffs a
  cycle. The decoder now has a commit buffer of eight places for each slice behind its round
  robin (commit fd56857).
* A register read whose reply waited for a record credit closed its commit port, so the commits
  that would free a credit could not arrive. The port now goes on taking commits and writes; a
  second read waits for the first reply with the port closed. The reply's value is loaded in the
  cycle after the read was accepted (commit a2fa347).
* The suspend and commit ports' ready registers were cleared by the second reset stage and took
  a transfer at the third edge of a reset, when the logic behind them was in reset. They now close
  from the first stage (commits a2fa347 and 22e8d2c).
* Lanes held in a suspend port whose two slices were both disabled had no grant; they now go to
  the port's home slice (commit 22e8d2c).

Sizing the commit buffers
-------------------------

The first trial kept a queue for each slice at each commit port (four ports by four slices by D
places). Its clock gates and counts waited
for the slot decode of a packet from the die's pins, 446 ps into the cycle: synthesis gave -205.9
ps before the decode was registered, and 5,534 um2 at D = 4. The rate was measured in a scratch
copy of the testbench with a stricter shader than the workload test's: 64 record credits, every
record answered on a random commit port, and its record buffer freed only once the commit was
taken, at three commit latencies (handoffs a cycle, over two to four seeds).

===================================== ============= =============== ==============
arrangement                           latency 0, 1  latency 20      latency 0 to 50
===================================== ============= =============== ==============
RTL before the repair                 1.60 to 1.69  1.63, 1.66      1.62, 1.67
queue per port and slice, D = 2       1.90 to 1.94
queue per port and slice, D = 3       2.000         1.994, 1.999    1.946, 1.950
queue per port and slice, D = 4       2.000         2.000           1.952 to 1.994
queue per port and slice, D = 6                                     1.998 to 2.000
port queue as before, buffer of 4                                   1.86 to 1.92
port queue as before, buffer of 6                                   1.91 to 1.97
port queue as before, buffer of 8     2.000         2.000           1.992 to 2.000
===================================== ============= =============== ==============

The buffer behind the round robin serves a busy slice from every port at once, where a queue for
each port and slice is full at one port while the others have room. Eight places cost 1,568 flops,
against 2,712 for queues of four at each port, and leave the port's die-pin timing as it was. The
testbench's own rate test (commit_rate, run at seeds 1 to 4) gives
2.000 in every arrangement of commit ports except a random latency of 0 to 50 cycles, where it
gives 1.996 to 2.000.

Figures
-------

::

    synthesis  phu_endpoint  cells 22,523 -> 25,718, registers 11,927 -> 13,539,
                             area 4,459.2 -> 5,114.0 um2, worst slack -30.1 -> -29.9 ps
               eyre_phu      cells 36,378 -> 36,387
    outline    endpoint 14.256 -> 16.416 x 614.520 um (10,088 um2; goal 8,900), slice
               153.792 x 301.320 um unchanged, die 391.392 -> 393.552 x 614.520 um (241,848 um2)
    phu_endpoint  placed +28.1 ps; clock tree mean insertion 357.1 ps, 1,412 hold cells;
                  routed ECO +0.3 / +2.1 ps; routed (flow extraction) -19.5 ps on rec2_data[249],
                  hold +4.8 ps; 0 router violations
    eyre_phu      placed +30.1 ps; clock tree 492.6 ps mean insertion, 3,904 hold cells;
                  global route -67.9 ps, repaired -5.4 ps; routed +17.6 / +11.2 ps; tap ECO one
                  round, taps 8.0 ps apart at SS, 2.9 ps at FF; routed +13.5 / +5.8 ps;
                  0 router violations
    sign-off   phu_endpoint --only parasitics,slack: PASS, setup +8.4 ps, hold +6.3 ps
               eyre_phu --only parasitics,slack,electrical: PASS, setup +9.9 ps, hold +14.8 ps,
               electrical 13 of 13
    own        hold buffers 0.82% / 2.15% / 13.45% (top 26,875 cells); SLVT 23.19% / 12.69% /
               11.02%, unit 19.87%

The endpoint's routed setup in the flow's timer is on record port 2's outputs, whose registers'
clock arrives 378.8 ps against the tree's mean of 357.1 ps; sign-off passes the same paths.

The top's hold buffers rose from 10.61% (20,744, run r32) to 13.45%: 15,240 of them lead from the
slices' resume outputs into the resume queues and resume port registers, and 6,770 from the die's
suspend inputs into the suspend port registers. After the tap ECO the top's registers lay 12.6 ps
after the unit's mean at FF, and the die inputs' hold was counted 14.0 ps early (r32's route stage:
7.7 ps).
