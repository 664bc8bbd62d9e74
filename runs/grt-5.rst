grt-5: global route of cts-7 at the realistic reductions, stopped
=================================================================

The global-route stage on cts-7 (``make route THREADS=8 EFFORT=full``, commit eb1894d), the
first at the layer reductions that follow each layer's real loss: M2 0.50, M3 0.35, M4 to
M6 0.30 and M7 0.25, against M2 0.25 down to M6 0.05 before. The router could not clear
its overflow in 20 congestion iterations, then began to take the double-spacing rule off
clock trunks one at a time, each with another 20 iterations (``5_1_grt.log``)::

   [INFO GRT-0101] Running extra iterations to remove overflow.
   [INFO GRT-0102] Start extra iteration 19/20
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: macro_clock_tap_net_14
   [INFO GRT-0102] Start extra iteration 7/20

It was stopped after 40 minutes in that loop. The placement of place-6 therefore does not
route globally at these reductions. The heat maps of a short global route of the same
database (three congestion iterations, trunk rule off) put the overflow in one band from
x 35 to 180 um and y 30 to 110 um, the padded datapath's area and the keep-out's south
side, on M2 everywhere the cells stand and on M3 and M4 in that band.

Hold repair before this stage's route was changed in the same commit. A trial on cts-5's
database with the earlier reductions had found 4,363 endpoints with hold violations at the
global-route estimate (worst -38.0 ps). With the resizer switched to the placement estimate
for the nets it changes, it placed 4,740 buffers in 99 s (against about an hour in grt-4),
reaching +15.0 ps on its own estimate and -10.0 ps once the unchanged routes were read back
before the new nets had routes. The stage routes them in its incremental route before it
reports timing.
