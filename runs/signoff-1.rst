signoff-1: the first sign-off run on a routed GDS
=================================================

``signoff run signoff/flit_packer.toml`` (signoff 1.6d) on the database of route-2 (RTL of
commit 7d8ce41, the clock tree of cts-3, 737 routing markers left), after the finish stage
and the GDS. To finish within the session the groups ran side by side, each with
``--only GROUP --record`` and a folder of its own (``function,project``, ``logic``,
``timing``, ``layout``, ``decks``), so this is every check of a whole run, but not one
invocation. Both modes were timed at SS (maximum RC), TT and FF (minimum RC).

The first attempt stopped in ``logic``: Yosys could not read the final netlist, because the
clock tree had named each macro tap net after its buffer instance. The finish stage now
renames such nets (8 here), and the clock-tree script no longer makes them.

Results
-------

============  =======  ==================================================================
Check         Verdict  Figure or first failure
============  =======  ==================================================================
lock          pass
design        pass     14 of 14
bench         pass     12 runs
coverage      pass     100% lines, 99.7% branches
mutants       pass     29 of 30, 20 of 20 in control logic
gatesim       pass     24 of 24: every run on the synthesized and the final netlist
size          pass     83,017 synthesized cells
equiv         pass     final netlist equal to the synthesized one
rtl           pass     final netlist matches the RTL
structure     pass
crossings     pass     316 crossings, each with its listed scheme
placement     pass
routing       fail     23 of 27 items, the router's markers: end-of-line keep-out on M2 (147),
                       cut spacing on V3 (31) and others, at (125 to 140, 42 to 72) um
macros        pass
grid          pass
power         pass     81.0 mW on the workload's activity at SS, without glitches
ir            fail     VDD 6.73% (42.4 mV), VSS 5.85% (36.8 mV), at ``u_data_buffer.u_sram_4``,
                       against 2%
antenna       n/a      the kit has no antenna rules
drc           fail     193 markers in 10 rules in the 75 windows drawn of 374, most near
                       (120 to 160, 40 to 80) um, where the router left its markers
lvs           fail     75 shorts, two of them to VDD and VSS
corners       pass
parasitics    pass
clocks        fail     clock-pin slew 69.7 ps at TT at 13 pins of ``gen_queue[7]`` against 60; the
                       port registers lie within their window of the mean arrival
sdc           pass
constrained   pass
exceptions    pass
slack         fail     setup -26.8 ps at SS in ``func`` (7 endpoints, -65.6 ps in all);
                       hold -14.4 ps at FF (67 endpoints, scan inputs) and -0.2 ps at TT;
                       in ``shift``, paths from ``rst_n`` miss by up to 3.75 ns
electrical    fail     slew over 320 ps at 1,886 pins at SS, worst 502 ps, all behind
                       placement buffers with long routed nets (``net3360``: one BUFx6f
                       driving 120 loads)
goals         fail     ``bench_sector_rate`` 0.998 against 1.0 (pending row)
============  =======  ==================================================================

The own checks on the same database: ``scan-sim`` shifted all 16 chains of the final netlist
(452 s). The clock report with the extracted parasitics, one corner a session::

   FAIL clk insertion ss: latest 391.8 ps, mean 341.1 ps (limit 300)
   FAIL clk skew ss: 98.1 ps from 293.8 to 391.8 ps (limit 40)
   FAIL ring_clk skew ss: 41.3 ps from 120.6 to 161.8 ps (limit 40)
   FAIL clk skew ff: 95.3 ps from 188.1 to 283.4 ps (limit 40)
   FAIL macro offset ff u_data_buffer.u_sram_4.u_macro/wclk: 44.7 ps ahead of 72 launching registers (at least 45)
   FAIL macro offset ff u_data_buffer.u_sram_5.u_macro/wclk: 42.1 ps ahead of 72 launching registers (at least 45)

Diagnosis
---------

* The routing hot spot south of the keep-out (route-2) explains the DRC and LVS failures,
  and the two macros whose early clock fell under 45 ps at FF sit at its western edge. The
  clock skew doubled from the placement estimate (58 ps) to the routed wires (98 ps).
* The setup misses are the alignment shifter's slot offsets into the fourth ring of the
  flit assembler, 27 ps over, and the hold misses are scan inputs. The flow repairs timing
  only up to global routing.
* In ``shift``, ``test_mode`` takes ``rst_n`` past the synchronizers straight into the logic,
  and the shift constraints bound it like an asynchronous input, with the 1.176 ns maximum
  delay of ``func``. Paths to the outputs then also carry the 4 ns output delay of the shift
  mode inside that bound and miss by up to 3.75 ns (``rst_n`` to ``fabric_core_ready``:
  0.93 ns of arrival against -2.82 ns required), and paths to registers such as the header
  gate miss by up to 147 ps. This is a fault of the shift constraints, not of the netlist.
* The IR drop is highest at the south macro row, where the macros' 1.5 mW each and their
  Liberty clock energy meet a grid fed only from the M8 and M9 straps.
* Slew: the flow runs ``repair_design`` only at placement, so nets that routing made long
  keep drivers sized for the estimate.

A repair script on the routed database (extraction, setup and hold repair on the extracted
parasitics inside an incremental global route, new wires for the 1,938 nets whose pins or
cells changed, then the detailed router) was tried on route-2 and stopped. Setup repair
found the 7 endpoints and changed 3 cells' threshold voltage, hold repair found 617
endpoints at its 10 ps margin and inserted 71 buffers, and the detailed router had not
finished its first iteration over the 737 old markers after 25 minutes. It is not part of
the flow yet.

Next
----

Spread the hot spot south of the keep-out, repair design and timing on the routed database
as a scripted stage, constrain ``rst_n`` for the shift mode with a written reason, and add
grid over the south macro row. The whole run is then repeated as one ``make signoff``.
