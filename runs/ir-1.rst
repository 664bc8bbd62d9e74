ir-1: the supply grid's drop beside the south macro row
=======================================================

signoff-4 read 2.51% of drop on VDD and 2.75% on VSS against the 2% limit, both at
``clkbuf_4_0__f_clk_regs`` (34.1, 19.2 um), west of ``u_data_buffer.u_sram_0``. The
power report of that run puts 18 clock buffers of 9 to 24 uW each in the 11 x 43 um between
x 24 and 35 um, and the 10.8 um bin at x 21.6 to 32.4, y 21.6 to 32.4 um draws 362 uW,
about four times the mean bin outside the macros. Only 95 nodes of VDD lie over 2%, all at
x 32.6 to 34.8 um on the rows that end at the macro's halo. The M5 strap at x 24.2 um
already reads about 10 mV, so the loss lies in the path from M8 down to the rails rather
than in the rail stubs alone: each rail meets an M5 strap every 10.8 um through one stack of
single cuts (V2 to V4, 46 ohm), and each M5 strap meets M8 through at most five cuts a layer.

The trial rebuilt the grid on signoff-4's final database, with every VDD and VSS shape taken
off and ``pdngen`` run again with one change at a time. The sign-off command read each
rebuilt database (``signoff run signoff/flit_packer.toml --only ir``, with ``-D flow`` on a
folder that holds the rebuilt database beside signoff-4's other files). Global route was
read on signoff-4's tree database (``4_cts.odb``) with the grid rebuilt the same way and the
stage's own layer reductions, without repair. All at commit 1b60392.

==============================================  ========  ========  =================
Grid                                            VDD       VSS       Overflow
==============================================  ========  ========  =================
signoff-4's grid                                2.51%     2.75%     2,917
M5 to M8 cuts in 14 rows                        2.09%     2.37%     not run
M5 0.216 um wide, rows not limited              1.87%     2.04%     not run
M5 0.312 um wide, rows not limited              1.77%     1.93%     not run
M5 every 5.4 um, five rows                      1.14%     1.35%     3,357
M5 every 5.4 um, rows not limited               0.93%     1.15%     4,287
==============================================  ========  ========  =================

Wider straps help little, since the rail stacks stay single cuts and as far apart. M5 straps
every 5.4 um halve the distance and double the stacks, and with five rows of cuts to M8 cost
440 more overflow, mostly on M6 (1,920 against 1,572) and M4 (941 against 796). With the
rows not limited the M6 overflow rose to 2,486.

The flow's grid now has M5 straps every 5.4 um with five rows of cuts to M8, and M6 stays at
10.8 um (commit e37572a). This brings back the M5 pitch that route-3 had, whose markers lined
up under the M5 straps. The route stage has since taken guides round the keep-out and
reached zero markers at 10.8 um (route-7), and the next whole run shows whether it still does
at 5.4 um.

Not run: the drop at the other corners, the detailed route of a rebuilt grid, and the
sign-off command's drc on it.
