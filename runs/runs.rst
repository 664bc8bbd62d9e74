Runs
====

Each row is one run of the flow that decided something. Slack is at the SS corner with 5% OCV
and the specification's uncertainty, from the placement estimate with ideal clocks. Hold,
overflow and DRC need the clock tree and routing, which no run has reached yet.

=========  ==========  ========  ========  =========  =========  =========  ========  ===========
Run        Stage       WNS (ps)  TNS (ns)  Hold (ps)  Overflow   DRC        Area um2  Record
=========  ==========  ========  ========  =========  =========  =========  ========  ===========
synth-1    synthesis   n/a       n/a       n/a        n/a        n/a        15,535    `synth-1`_
place-1    placement   -983      -1,866    not run    not run    not run    17,232    `place-1`_
place-2    placement   +25.9     0         not run    not run    not run    15,777    `place-2`_
=========  ==========  ========  ========  =========  =========  =========  ========  ===========

Areas include the 16 macros (4,494 um2 of the core). The placement areas are those of the placed
cells after repair, with taps and macros.

.. _synth-1: synth-1.rst
.. _place-1: place-1.rst
.. _place-2: place-2.rst
