Release 1.0
===========

Release 1.0 hands over both revisions of ``flit_packer`` from one build. The sector-rate
goal is still open, so neither revision is signed off.

Both revisions were built in a fresh clone at commit ceef318 with an empty ``build/`` at 14
threads: ``make signoff`` for the base (signoff-9), then ``make eco views-eco`` for the ECO
(eco-4) on the base's final database. The committed views of each revision came from that
build (commits a6e707c and 544acf7). Each sign-off command ran with the clone at the
commit that held its views. The flow inputs (RTL, constraints, flow scripts) are the same at
ceef318 and 544acf7. The release commit is the one that adds this record.

Commands and verdicts
---------------------

The table shortens each verdict, and the lines below quote them as printed.

.. list-table::
   :header-rows: 1

   * - Command
     - Time (s)
     - Verdict
   * - ``make signoff THREADS=14``, stages to the views
     - 14,279
     - all stages built
   * - ``make signoff-run THREADS=8`` (base, ``--record``)
     - 4,379
     - SIGNOFF OPEN, 27 passed; open: goals
   * - ``signoff run signoff/flit_packer.toml --release``
     - 3,698
     - SIGNOFF FAIL, 29 passed; failed: goals
   * - ``make eco views-eco THREADS=14``
     - 7,518
     - all stages built
   * - ``make signoff-run-eco`` (ECO, ``--record``)
     - 730
     - killed by the kernel, out of memory
   * - ``make signoff-run-eco THREADS=12`` (ECO, ``--record``, alone)
     - 3,280
     - SIGNOFF OPEN, 29 passed; open: goals
   * - ``signoff run signoff/flit_packer_eco.toml --release``
     - 3,954
     - SIGNOFF FAIL, 30 passed; failed: goals

The base's sign-off printed::

   SIGNOFF OPEN flit_packer (not signed off): 27 passed; open: goals; not applicable: lock,
   frozen, antenna, levels, faults, record

and its release run::

   SIGNOFF FAIL flit_packer (not signed off): 29 passed; failed: goals; not applicable:
   frozen, antenna, levels, faults

A release run accepts no open item, so the sector-rate goal fails it. The pending list gives
that goal's figure (0.998 against 1.0) and its four attempts. In the release run ``lock``
passed, and ``record`` matched all 29 recorded figures with ``runs/signoff.csv``.

The ECO's release run printed::

   SIGNOFF FAIL flit_packer_eco (not signed off): 30 passed; failed: goals; not applicable:
   antenna, levels, faults

Its one failure is the same sector-rate goal, which the ECO leaves unchanged because it keeps
the base's RTL. ``frozen`` passed with no change to ports, logic, clock tree, pins, pin order
or outline beyond the listed moved pins. ``slack`` passed with setup +1.5 ps at SS and hold
+5.1 ps at FF, and ``routing`` passed with no router marker. Its first run with ``--record``
ran beside the base's and the ECO's release runs, and the kernel stopped it for lack of
memory after 730 s. A second one ended with the session before its verdict. The third ran
alone on the same build, with the clone at commit 6ce86bf, and printed::

   SIGNOFF OPEN flit_packer_eco (not signed off): 29 passed; open: goals; not applicable:
   antenna, levels, faults, record

Both revisions therefore end SIGNOFF OPEN with only the sector-rate goal open, and both
release runs fail on that goal alone.

ECO against its base
--------------------

::

   PASS clock cells: 0 of 1594 changed (master, location, orientation, nets on the pins)
   PASS tree nets: 0 of 1596 changed (pins on the net)
   PASS cells added and moved: 3 added and 0 moved, 3 together against a limit of 3160

The ECO moved 73 pins and routed their 73 nets again. Its repair round added three slew
buffers and routed 42 nets again, and it ended at zero router markers. The moved ports'
worst paths from the finish stage's own extraction (``final_ports.rpt``):

===================  ======================================================  ========
Port group           Worst path                                              Slack
===================  ======================================================  ========
``credit_return``    SS setup, ``credit_return[4]`` to ``returned[4]``        +261.1 ps
``credit_return``    FF hold, ``credit_return[65]`` to ``returned[65]``       +17.0 ps
``credit_ready``     SS setup, ``u_credit_gate.stages`` to ``credit_ready``   +394.8 ps
``credit_ready``     FF hold, ``u_credit_gate.stages`` to ``credit_ready``    +87.6 ps
Sector outputs       SS setup, ``sector_valid`` to its pin                    +365.5 ps
Sector outputs       FF hold, ``sector_data[317]`` to its pin                 +25.5 ps
===================  ======================================================  ========

The runs' own records are signoff-9 and eco-4.
