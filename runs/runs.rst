Runs
====

Each row is one run of the flow that decided something. Slack is at the SS corner with 5% OCV
and the specification's uncertainty, from the placement estimate of parasitics: with ideal
clocks up to placement, with the built tree from cts-1 on, and for a sign-off run from its own
extraction. Hold is at FF. Overflow is the
global router's total. The DRC count is the detailed router's marker count, and for a sign-off
run the DRC deck's markers in the windows it drew.

=========  ============  ========  ========  =========  =========  =========  ========  ===========
Run        Stage         WNS (ps)  TNS (ns)  Hold (ps)  Overflow   DRC        Area um2  Record
=========  ============  ========  ========  =========  =========  =========  ========  ===========
synth-1    synthesis     n/a       n/a       n/a        n/a        n/a        15,535    `synth-1`_
place-1    placement     -983      -1,866    not run    not run    not run    17,232    `place-1`_
place-2    placement     +25.9     0         not run    not run    not run    15,777    `place-2`_
cts-1      clock tree    +11.2     0         +9.9       not run    not run    16,949    `cts-1`_
grt-1      global route  not run   not run   not run    1,216      not run    16,949    `grt-1`_
grt-2      global route  +1.3      0         +3.7       0          not run    17,100    `grt-2`_
place-3    placement     +10.0     0         not run    not run    not run    15,977    `place-3`_
cts-2      clock tree    +0.3      0         +9.0       not run    not run    17,173    `cts-2`_
place-4    placement     +13.5     0         not run    not run    not run    15,946    `place-4`_
cts-3      clock tree    +0.3      0         +9.7       not run    not run    17,145    `cts-3`_
grt-3      global route  +0.2      0         +5.7       0          not run    17,316    `grt-3`_
route-1    detail route  not run   not run   not run    0          166        17,316    `route-1`_
route-2    detail route  not run   not run   not run    0          737        17,316    `route-2`_
signoff-1  sign-off      -26.8     -0.066    -14.4      0          193        17,316    `signoff-1`_
cts-4      clock tree    +1.1      0         +9.8       not run    not run    16,992    `cts-4`_
place-5    placement     +34.8     0         not run    not run    not run    15,981    `place-5`_
cts-5      clock tree    +3.6      0         +9.8       not run    not run    17,003    `cts-5`_
grt-4      global route  +0.8      0         +11.2      0          not run    17,537    `grt-4`_
route-3    detail route  not run   not run   not run    0          2,140      17,537    `route-3`_
repair-1   route repair  -1.5      -0.003    +3.4       not run    stopped    17,537    `repair-1`_
signoff-2  sign-off      -1.5      -0.003    +3.6       0          226        17,537    `signoff-2`_
repair-2   route repair  +2.4      0         -48.2      not run    5,854      not read  `repair-2`_
=========  ============  ========  ========  =========  =========  =========  ========  ===========

Areas include the 16 macros (4,494 um2 of the core). Later areas are those of the placed cells
after repair, with taps, tree and hold buffers.

.. _synth-1: synth-1.rst
.. _place-1: place-1.rst
.. _place-2: place-2.rst
.. _cts-1: cts-1.rst
.. _grt-1: grt-1.rst
.. _grt-2: grt-2.rst
.. _place-3: place-3.rst
.. _cts-2: cts-2.rst
.. _place-4: place-4.rst
.. _cts-3: cts-3.rst
.. _grt-3: grt-3.rst
.. _route-1: route-1.rst
.. _cts-4: cts-4.rst
.. _route-2: route-2.rst
.. _signoff-1: signoff-1.rst
.. _place-5: place-5.rst
.. _cts-5: cts-5.rst
.. _grt-4: grt-4.rst
.. _route-3: route-3.rst
.. _repair-1: repair-1.rst
.. _signoff-2: signoff-2.rst
.. _repair-2: repair-2.rst
