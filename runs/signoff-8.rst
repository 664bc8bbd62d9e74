signoff-8: signoff-7 with the hold stage
========================================

signoff-7's build folder, continued at commit 4d078b3: ``make hold-fix``, then ``make finish
views``, the views copied into ``views/base`` (commit e686bde), and ``make signoff-run`` with
the four own checks beside it. The stages up to the repair round are signoff-7's, since
4d078b3 changes none of their inputs. The later keep-out guide rule (commit 3b1eeb4) is not
in this run.

The hold stage found two endpoints under its 5 ps margin on the extracted routed wires,
among them signoff-7's miss (``fabric_data[463]`` to ``u_ingress.data_spare[463]``)::

   hold: 4 nets changed, 4 to route again, cells 2 added, 0 resized, 0 moved, 0 removed
   hold route: 4 nets, 0 markers, 1174 s
   round: 2140 s

After it the stage's own timing read setup +3.3 ps at SS and hold +5.2 ps at FF. The finish
stage took 574 s and the views 807 s.

Sign-off
--------

=============  ===================================  ===================================
Check          signoff-7                            signoff-8
=============  ===================================  ===================================
Setup, SS      +3.3 ps                              +3.3 ps
Hold, FF       -1.1 ps (1 endpoint)                 +4.2 ps
``slack``      open on its pending row              every item passes
=============  ===================================  ===================================

Worst paths by corner, from sign-off's reports (ps)::

   func SS  setup  +3.3  u_ingress.granted_late[3] to u_ingress.header_gate
   func SS  hold  +17.6  gen_queue[5] header macro to capture_header[6]
   func TT  hold  +14.0  fabric_data[395] to u_ingress.data_spare[395]
   func FF  hold   +4.2  fabric_data[154] to u_ingress.data_head[154]
   shift FF hold   +4.2  fabric_data[154] to u_ingress.data_head[154]

The sign-off command printed::

   SIGNOFF FAIL flit_packer (not signed off): 27 passed; failed: slack; open: goals;
   not applicable: frozen, antenna, levels, faults, record

``routing`` passed with no pending row (6 of 6 items). ``slack`` failed only on its pending row (``nothing fails under the pending row
flit_packer:slack:*: remove the row``), so the row is removed. The floorplan check, the scan
shift and the four-state simulation pass. The clock report fails on the plan's skew and
insertion aims with signoff-7's figures, since the tree is the same. With the slack row
removed, only the sector rate stays open. ``runs/signoff.csv`` is this run's.
