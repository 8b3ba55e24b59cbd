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
  the other slices, and with commits on random ports the unit settled at 1.59 to 1.71 handoffs a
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

Flat and clock checks on the sign-off extractions (slice and endpoint ``--only parasitics``, top
``--only parasitics,slack,electrical``):

::

    flat timing   func setup SS +8.6 ps, hold SS +21.9 ps, FF +3.8 ps; shift setup SS +103.4 ps,
                  hold SS +21.9 ps, FF +3.8 ps: FLAT TIMING PASS in all four runs
    clock targets taps 219.0 to 227.8 ps at SS (8.8 ps apart), 161.1 to 163.1 ps at FF (2.0 ps);
                  skew 64.6 / 54.2 ps; insertion 624.5 / 429.7 ps: CLOCK TARGETS PASS
    clock slew    worst 88.5 ps at u_endpoint/clone_4_u_commit_decoder_g_slice_1__u_buffer_
                  g_entry_5__u_entry_gate_u_icg/CLK (SS); CLOCK SLEW PASS at every corner and mode
    crossing budgets  80 of 444 items fail (21 / 22 / 25 / 12 in func FF, func SS, shift FF,
                  shift SS), as on run r32

Whole sign-off with ``--record``:

::

    phu_slice     SIGNOFF PASS phu_slice: 28 passed (setup +9.3 ps, hold +5.0 ps)
    phu_endpoint  SIGNOFF OPEN phu_endpoint (not signed off): 26 passed; open: goals
                  fail die_area_um2: 10088 (at most 8900)
                  (setup +8.4 ps, hold +6.3 ps, power 28.5 mW)
    eyre_phu      SIGNOFF OPEN eyre_phu (not signed off): 27 passed; open: ir, levels
                  fail drop/VDD: 25.039 % (at most 2), 175 mV at u_endpoint (379.294, 307.26)
                  fail drop/VSS: 12.156 % (at most 2), 85.1 mV at u_endpoint (379.294, 307.26)
                  fail phu_endpoint: build/signoff/phu_endpoint/report.json says OPEN
                  PASS drc 3 of 3 items (496 windows, about 100 minutes)
                  (setup +9.9 ps, hold +14.8 ps, power 522.3 mW)

The top's IR drop rose from r32's 20.3% on VDD: the endpoint, where the drop is worst, draws 28.5
mW against 22.7 mW before the commit buffers, through the same grid.

Testbench
---------

Five tests were added to the top testbench, each seen to fail on the RTL before the repair and to
pass after it (a run may now name several tests, so the sign-off list stays at twelve runs):

================ ========================================================= ==================================
test             checks                                                    before the repair
================ ========================================================= ==================================
workload         the rate with commits on their own ports and on random    1.642 on random ports
                 ports; the figure is the worse
commit_rate      seven commit-port arrangements, 64 credits, buffers freed 1.59 to 1.71
                 once the commit is taken
commit_slices    a stalled slice's commits do not hold back a port's       port 2 took 2 of its 10 commits
                 commits for other slices until its buffer is full
read_reply       on every commit port: commits and writes taken while a    the port hung
                 reply waits, the reply's value, a held second read
reset_window     no suspend or commit taken from the third edge of a reset 18 suspends and 12 commits taken
disabled_slices  held lanes of a port whose slices are disabled get a      2 to 4 lanes without a record
                 record
================ ========================================================= ==================================

Mutants: the slice's run catches 30 of 30 (20 of 20 in the control share), the endpoint's 30 of 30
(19 of 20) and the top's 29 of 30 (17 of 20). Three endpoint survivors of the first run, on commit
ports 1 and 2 and record port 2, were killed by running read_reply on every port. The two new
survivors of the top's run change nothing at the ports (``signoff/pending``, mutant_survivor).

Not done
--------

* The endpoint's area goal is missed (10,088 against 8,900 um2); no smaller buffer met the rate.
* The top's hold buffers grew to 13.45%; nothing was tried against it in this run.
* The flow's timer still reads the endpoint's routed setup as -19.5 ps, which sign-off passes.
* The views for hand-off were not written again (``make handoff``), and the integration notes'
  clock and IR figures were not brought to r33.
