r02: first floorplan and placement of every level
=================================================

Run: synthesis, outline, floorplan, scan swap and placement of every level at 50 resume window
entries, then the slice's global route (commit d37c503 for the flow, scan chains stitched from
commit f2d19ff). Slow corner, 5% OCV, 21 ps setup uncertainty, ideal clocks.

============ ========= ============ ========= ============== =========================
level        WNS (ps)  TNS (ps)     cells     utilization    worst endpoint
============ ========= ============ ========= ============== =========================
phu_slice    -165.4    -6,090       72,977    63.8%          ``scan_out[7]``
phu_endpoint -361.8    -1,241       28,211    70.2%          ``scan_out[3]``
eyre_phu     -587.0    -224,913     76,801    90.0% of core  ``scan_out[49]``
============ ========= ============ ========= ============== =========================

The slice's global route overflowed on 34,754 tracks over 12,827 gcell edges, with a WNS of
-357 ps after it.

What the paths showed:

- The worst paths of every level end at a scan output or start at a scan input. The chains are
  stitched after global placement, so the last flop of a chain can sit hundreds of um from its
  ``scan_out`` pin, and in mode func these ports are timed at full speed with nothing on them.
- Without the scan ports, the slice misses by 94 ps on ``rsm_data`` outputs against the 493 ps
  output budget and by 90 ps on ``u_slot_store.read_word``, the SRAM read data register across the
  bank channel. The endpoint misses by 33 ps on a commit port's queue count.
- The top's own 36,000 cells (12,095 um2) do not fit the 27 um west region, which the plan sized
  for 25,000 cells. The placer spreads the resume queues along the channels, and the resume port
  registers miss by up to 497 ps. The suspend bus to slice 3 misses by 178 ps: a 21-load steering
  select drives the 464-bit mux, and the bus then crosses slice 2 with its repeaters bunched in the
  channel. The status counters from the slices to the endpoint miss by 259 ps.
- The slice's overflow sits in the 20 um bank channel and where the 18 um escape gaps meet it,
  around x 115 to 124 um and y 42 to 47 um, with record data nets among the most crowded.

Fixes that followed: scan ports gated by ``scan_en`` at each chain's end, a west region sized from
the top's own area with the top's cells held near their ports, a steering select decided a cycle
ahead, and the slice floorplan reworked for the bank channel (see the next runs).
