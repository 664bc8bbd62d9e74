grt-9: an early tap for the shifter's header_valid registers
============================================================

A trial of the tree and global-route stages on signoff-5's placement (``3_2_place.odb``), in
a build folder of its own, with ``flow/cts.tcl`` of commit abe571a at 8 threads and
``flow/global_route.tcl`` at 6 threads.

Cause
-----

signoff-5 missed setup on 33 endpoints, every one of them a path from
``u_alignment_shifter.header_valid[*]`` into ``u_flit_assembler.gen_ring[*].content``. The
tree builder puts the 208 clock gates on one tree and the 3,937 ungated registers on
another, which it delays by four buffers to match the gated branches. The launch and the
capture share only the port net and one buffer, so the clock pessimism removal gave back
7.4 ps, and the 5% derate took about 30 ps of the two 300 ps branches. The launch arrived at
343.2 ps (late) and the capture at 289.6 ps (early).

On signoff-5's routed database the four ``header_valid`` registers had 548.6 ps of setup at
their inputs (``u_core_reset.stages[1]`` to ``header_valid[1]``), and no other register
started a path within 0.03 ps of a miss.

Change
------

The tree stage moves the four registers to a buffer of their own behind a tap on the tree,
chosen like a macro pair's for a lead of 60 ps at SS and bounded by their input slack less
150 ps::

   early launch: 4 registers from 336.3 to 284.0 ps at SS on clknet_leaf_32_clk (lead asked 60.0, input slack 535.5)

The tap is the leaf of the gate tree that also drives the ring's four clock gates, so the
launch now shares all of the ring's clock down to the gates.

Result
------

==========================  ===================  ===================
Global route                signoff-5            grt-9
==========================  ===================  ===================
Setup, SS                   -76.2 ps             -43.7 ps
TNS, SS                     -1.859 ns            -0.667 ns
Hold, FF                    -27.8 ps             -7.4 ps
Overflow                    4,015                3,955
==========================  ===================  ===================

The ``header_valid`` paths left the five worst, and the worst path is now in the grant
loop (``u_grant_arbiter.cursor[3]`` to ``u_credit_tracker.header_count[27]``, -43.7 ps on
the global route's estimate), which the later stages repaired in signoff-5. The tree
stage's own slack is unchanged (+2.5 ps, ``beat_read_class[1]`` into the south macros).

Not run: detailed routing, the repair round and sign-off on this trial. The change goes into
the whole run that follows.
