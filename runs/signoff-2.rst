signoff-2: make signoff whole on the second pass
================================================

``make signoff THREADS=12 EFFORT=full`` in one invocation at commit 4111b2c. The stages up to
route-3 were in place from ``make route`` at the same commits (their inputs' hashes matched),
so the invocation ran the final stage (315 s), the GDS (25 s) and the picture, then
``signoff run signoff/flit_packer.toml -j 12 --record`` and the project's own checks
(floorplan check, clock report, scan shift simulation, four-state simulation). The sign-off
run took 2,376 s, the routing check the longest.

The verdict::

   SIGNOFF OPEN flit_packer (not signed off): 20 passed; open: routing, ir, drc, lvs, slack,
   clocks, electrical, goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every failure is on the pending list.

What changed from signoff-1
---------------------------

=======================  ==========================================  ==========================================
Check                    signoff-1 (route-2)                         signoff-2 (route-3)
=======================  ==========================================  ==========================================
slack                    setup -26.8 ps (7 endpoints), hold -14.4    setup -1.5 ps (3 of 28,075 endpoints,
                         ps at FF, shift -3.75 ns from ``rst_n``     TNS -3.4 ps); hold met; shift met
electrical               1,886 pins over 320 ps at SS                303 at SS, 55 at TT and FF (worst 377 ps)
clocks                   13 pins at 69.7 ps at TT                    12 pins at 88.6 ps at TT
ir                       VDD 6.73%, VSS 5.85%                        VDD 2.56%, VSS passes
drc                      193 markers in 75 windows                   226 markers in 75 windows
lvs                      75 shorts                                   127 shorts
routing                  23 of 27 items fail                         28 of 32 items fail
crossings                pass                                        pass, with the resets held in shift
=======================  ==========================================  ==========================================

From the run's report lines::

   fail setup/func/SS: -0.001536 ns (at least 0), beat_read_class[0]_reg/QN to u_data_buffer.head_index[34]_reg/D; 3 of 28075 endpoints miss, by 0.003377 ns in all
   fail slew/func/SS: 303 pins over; worst _086742_/B2 0.3774 ns (at most 0.32)
   fail slew/func/TT: 88.621 ps (at most 60), gen_queue[7].u_header_queue.granted_header[45]_reg/CLK; 12 of 13280 pins over
   fail drop/VDD: 2.5575 % (at most 2), 16.1 mV at u_data_buffer.u_sram_2.u_macro (72.814, 19.104)
   fail shorts: 127 shorts: VDD to _014160_ to _020144_ to _020265_, VSS to _020887_ to _022663_ to _023396_, ...
   fail rule/M6.W.2: 143 of 'Max. vertical width of M6 : 640nm' at (99.66, 47.36) in flit_packer, ...

``runs/signoff.csv`` holds the recorded figures: power 80.7 mW, worst hold slack +3.6 ps,
1,256 excepted endpoints of 57,256 timed.

Diagnosis
---------

* Timing: slew repair and margins at global route (grt-4) took 25 ps of setup and 18 ps of
  hold back from what route-2 lost to its wires. Hold now passes in both modes at every
  corner. Shift passes with the resets held released.
* DRC: 143 of the 226 markers are M6.W.2 on the 1.536 um tall M6 pads (0.054 um wide, 141 of
  them; 0.168 um on the macro straps, 2) of the power grid's stacked vias from M5 to M8,
  spread over the die. signoff-1's list had 135 of them, read then as router markers.
  Their arrays need at most five rows (``add_pdn_connect -max_rows``). The rest of the DRC
  markers, the LVS shorts and the routing items come from the 2,140 router markers at
  x 80 to 120 um, y 40 to 80 um.
* IR drop: the stacked macro straps took VDD from 6.73% to 2.56%; the worst point is still a
  south-row macro.
* Clock-pin slew: the 12 pins are registers at the keep-out's south-west corner fed from
  the keep-out's east side. The repair stage's buffer for them is not in the chain
  (repair-1).

Project checks in the same invocation
-------------------------------------

``floorplan-check`` passed every item (16 chains of 849 and 539 flops, all 13,274 scan flops
stitched, signals up to M7). The clock report on the routed database with its extracted
parasitics reads at SS::

   FAIL clk insertion ss: latest 381.8 ps, mean 340.7 ps (limit 300)
   FAIL clk skew ss: 74.7 ps from 307.1 to 381.8 ps (limit 40)
   PASS ring_clk skew ss: 22.3 ps from 113.0 to 135.2 ps (limit 40)

and every macro clock pin leads by 64.8 ps or more at SS. At FF the skew is 69.9 ps and 11 macro
clock pins lead by 34.0 to 43.5 ps, against 45. ``make scan-sim`` shifted all 16 chains of
the final netlist (``SCAN PASS: 16 chains shifted``), and ``make xcheck`` found every output
known from the first cycle after reset release. The invocation ended::

   failed steps: clock-report
   signoff: 4 passed, 1 failed

Next
----

1. Power grid: ``-max_rows 5`` on the stacked connections from M5 to M8, and more straps
   over the south macro row.
2. Placement: a lower density target for the whole block, judged by the router's count at
   iteration 7 in the shifter's band.
3. Global route: hold repair outside the incremental route, then one route of the changed
   nets.
4. The repair stage: find why its router redoes the whole design, on a clean route.
5. The two north-west macro pairs: a faster branch from the root.
