cts-6: hold margin of 35 ps at the tree, stopped at the buffer limit
====================================================================

The clock-tree stage on place-6 (``make route THREADS=8 EFFORT=full``), with the hold
margin raised from 10 to 35 ps so that the tree stage, where each buffer is cheap, would
take most of the hold shift that grt-4 met later (4,399 endpoints down to -38.2 ps at the
global-route estimate, repaired for about an hour). The stage failed in hold repair
(``4_cts.log``)::

   [INFO RSZ-0046] Found 17294 endpoints with hold violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 18098 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.

Three times as many endpoints as at 10 ps, and twice the buffers of cts-5 before the limit
stopped it. Most of these paths would never have missed at the routed estimate, so the
margin went back to 10 ps, and hold repair at global route was made cheap instead
(grt-5).
