r03: the slice's bank channel
=============================

Runs: 24 placements and global routes of ``phu_slice`` (commit 4b5234f holds the result), each
judged at global route. Slow corner, placement and global-route parasitics, ideal clocks.

The slice's global route overflowed on 35,414 tracks. The congestion map and the layout picture
showed it in the bank channel and where the escape gaps meet it. The cause is structural: M1 to M4
are blocked over the macros and their pins face the channel, so every read and write wire of a
bank (1,016 of them) must leave through the channel and cross the lower edge of its bank row,
while the read multiplexer of all four banks and the record data to the east pins passed through
the same channel. At 20 um (about 700 usable tracks) it could not hold them.

Changes kept, in order of effect:

- The read multiplexer is split into two kept halves (banks 0 and 1, banks 2 and 3), placed at the
  upper and lower gaps, with a kept buffer for each bit at the gap's west mouth that leads its wire
  out through the gap instead of down the channel.
- The bank select of the read data register is registered one-hot in eight kept copies, on the
  same edge and enable as the slot number, so no single flop drives 2,016 mux inputs (it missed by
  90 ps with weak buffers).
- The stack sits flush with the east edge, the channel is 34 um and the gaps are 23, 18 and 29 um
  from the north. Soft blockages keep logic out of the channel beside the banks. Placement density
  is 0.70, so the window packs into the west half.
- The record and commit pins sit on the east edge below the stack, and the resume and record
  output registers are held at their pins during placement. A timing repair follows placement.

============================================ ======== ========= ================= ======== ======
run                                          placed   placed    overflow          grt WNS  util
                                             WNS ps   TNS ps    tracks / edges    ps
============================================ ======== ========= ================= ======== ======
r0, first floorplan (run r02)                -165.4   -6,090    35,414 / 13,074   -309.0   63.8%
r6, one-hot bank select copies               -96.4    -1,700    12,032 / 4,610    -291.0   63.8%
r10, timing repair after placement           +1.4     0         5,315 / 2,351     -72.2    63.7%
r11, channel 36 um                           -14.7    -31       893 / 745         -92.9    63.8%
r23, split mux with relays, gaps 23/18/29    -11.7    -26       1,049 / 816       -94.8    64.1%
============================================ ======== ========= ================= ======== ======

Tried and dropped: the select mux forced into the channel (r3, 52,655 tracks), the suspend queue
held in the south-west corner (r24, 12,949), the interval bank beside bank 2 (r13), and synthesis
without the full-adder cell for the SEC-DED trees (a separate run at commit 4b5234f: 3,192
tracks and -183 ps at global route, against 1,049 and -94.8 ps with it).

What remains: 1,049 tracks of overflow, 956 of them horizontal, under the low macros in the
south-west (x 50 to 85 um, y 0 to 40 um), where the suspend queue's head mux spreads toward the
write stage at the foot of the channel, and small hot spots at the gaps' west mouths. At global
route the worst paths are the window's output mux into the resume register (-95 ps), bank 0's
write data, which runs 250 um up from the write stage (-63 ps), and the interval bank address
(-57 ps), since the interval bank now sits by bank 0 on the north edge and not by the commit
input as the plan has it. A second copy of the write stage for banks 0 and 1 at the middle gap
was not tried. Global-route overflow is listed as pending (DR-8).
