place-6: padded datapath, lower density, realistic reductions in the routability pass
======================================================================================

The flow through detailed placement at full effort (``make route THREADS=8 EFFORT=full``,
the settings of commit eb1894d), on the frozen RTL. Against place-5:

* the shifter's and assembler's cells, found as the combinational fan-in of the assembler's
  and sector registers (24,903 cells at global placement, 23,996 after buffering), get two
  extra sites a side in global placement and one in legalization,
* the target density falls from 0.60 to 0.55,
* the routability pass reads the global router's new layer reductions (M2 0.50, M3 0.35,
  M4 to M6 0.30, M7 0.25),
* the power grid stops its M5 to M8 via arrays at five rows and halves the M8 and M9 pitch.

The routability pass could not bring the router's estimate below about 8% of its tiles in
overflow and raised the density target itself (``3_1_global_place.log``)::

   [INFO GPL-0041] Total routing overflow: 1555.1161      (first pass)
   [INFO GPL-0042] Number of overflowed tiles: 10562 (9.35%)
   [INFO GPL-0041] Total routing overflow: 792.5667       (last pass)
   [INFO GPL-0042] Number of overflowed tiles: 9229 (8.17%)
   [INFO GPL-0063] New Target Density:             0.5783

================================  ===============  ===============
Figure                            place-5          place-6
================================  ===============  ===============
WNS (ps)                          +34.8            +17.6
TNS (ns)                          0                0
Utilization, placed               45.4%            45.7%
Instances                         not recorded     89,149
Global placement (s)              883 (12 thr.)    1,021 (8 thr.)
================================  ===============  ===============

In the placement picture the padded cells form one sparse region from x 35 to 180 um and
y 30 to 90 um, about twice the area that place-5 gave them; every other cell stays at the
density of place-5. The worst path moved from the grant arbiter to the credit tracker
(``u_credit_tracker.header_count[6]_reg/D``). The drop of 17 ps was not traced further.
