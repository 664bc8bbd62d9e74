Runs
====

Each row is one run of the flow that decided something. Slack is at the SS corner with 5% OCV
and the specification's uncertainty, from the placement estimate of parasitics: with ideal
clocks up to placement, with the built tree from cts-1 on, and for a sign-off run from its own
extraction. Hold is at FF. Overflow is the
global router's total. The DRC count is the detailed router's marker count, and for a sign-off
run the DRC deck's markers in the windows it drew.

==========  ============  ========  ========  =========  =========  =========  ========  ===========
Run         Stage         WNS (ps)  TNS (ns)  Hold (ps)  Overflow   DRC        Area um2  Record
==========  ============  ========  ========  =========  =========  =========  ========  ===========
synth-1     synthesis     n/a       n/a       n/a        n/a        n/a        15,535    `synth-1`_
place-1     placement     -983      -1,866    not run    not run    not run    17,232    `place-1`_
place-2     placement     +25.9     0         not run    not run    not run    15,777    `place-2`_
cts-1       clock tree    +11.2     0         +9.9       not run    not run    16,949    `cts-1`_
grt-1       global route  not run   not run   not run    1,216      not run    16,949    `grt-1`_
grt-2       global route  +1.3      0         +3.7       0          not run    17,100    `grt-2`_
place-3     placement     +10.0     0         not run    not run    not run    15,977    `place-3`_
cts-2       clock tree    +0.3      0         +9.0       not run    not run    17,173    `cts-2`_
place-4     placement     +13.5     0         not run    not run    not run    15,946    `place-4`_
cts-3       clock tree    +0.3      0         +9.7       not run    not run    17,145    `cts-3`_
grt-3       global route  +0.2      0         +5.7       0          not run    17,316    `grt-3`_
route-1     detail route  not run   not run   not run    0          166        17,316    `route-1`_
route-2     detail route  not run   not run   not run    0          737        17,316    `route-2`_
signoff-1   sign-off      -26.8     -0.066    -14.4      0          193        17,316    `signoff-1`_
cts-4       clock tree    +1.1      0         +9.8       not run    not run    16,992    `cts-4`_
place-5     placement     +34.8     0         not run    not run    not run    15,981    `place-5`_
cts-5       clock tree    +3.6      0         +9.8       not run    not run    17,003    `cts-5`_
grt-4       global route  +0.8      0         +11.2      0          not run    17,537    `grt-4`_
route-3     detail route  not run   not run   not run    0          2,140      17,537    `route-3`_
repair-1    route repair  -1.5      -0.003    +3.4       not run    stopped    17,537    `repair-1`_
signoff-2   sign-off      -1.5      -0.003    +3.6       0          226        17,537    `signoff-2`_
place-6     placement     +17.6     0         not run    not run    not run    16,099    `place-6`_
cts-6       clock tree    failed    failed    failed     not run    not run    not run   `cts-6`_
cts-7       clock tree    +1.3      0         +9.9       not run    not run    not run   `cts-7`_
grt-5       global route  stopped   stopped   stopped    stopped    not run    not run   `grt-5`_
place-7     placement     +5.7      0         not run    not run    not run    16,080    `place-7`_
cts-8       clock tree    +1.4      0         +9.9       not run    not run    not run   `cts-8`_
route-4     detail route  not run   not run   not run    not run    5,575      not run   `route-4`_
grt-6       global route  stopped   stopped   stopped    3,416      not run    not run   `grt-6`_
place-8     placement     +31.9     0         not run    5,554      not run    16,093    `place-8`_
repair-2    route repair  +2.4      0         -48.2      not run    5,854      not read  `repair-2`_
repair-3    route repair  +5.1      0         +2.5       not run    5,791      not read  `repair-3`_
eco-1       ECO           +1.0      0         +7.7       not run    5,987      not read  `eco-1`_
grt-7       global route  -86.5     not read  -8.4       4,369      not run    not read  `grt-7`_
route-5     detail route  not run   not run   not run    4,369      3          not read  `route-5`_
cts-9       clock tree    +0.9      0         +9.9       not run    not run    not read  `cts-9`_
grt-8       global route  -86.0     -2.25     -5.8       4,392      not run    not read  `grt-8`_
route-6     detail route  not run   not run   not run    4,392      2          not read  `route-6`_
repair-4    route repair  not read  not read  not read   not run    0          not read  `repair-4`_
signoff-3   stopped       -98.9     not read  -5.9       4,392      2          not read  `signoff-3`_
route-7     detail route  not run   not run   not run    4,392      0          not read  `route-7`_
signoff-4   sign-off      -13.6     -0.039    -15.8      4,392      0          17,750    `signoff-4`_
eco-2       ECO           stopped   stopped   stopped    not run    not run    not run   `eco-2`_
repair-5    route repair  not run   not run   not run    not run    11         not read  `repair-5`_
ir-1        grid trial    not run   not run   not run    3,357      not run    not read  `ir-1`_
repair-6    route repair  -3.3      not read  -5.8       not run    0          not read  `repair-6`_
signoff-5   sign-off      -18.5     -0.249    +1.7       4,015      0          17,811    `signoff-5`_
repair-7    route repair  not run   not run   not run    not run    0          not read  `repair-7`_
eco-3       ECO           -8.6      -0.038    +5.1       not run    0          not read  `eco-3`_
grt-9       global route  -43.7     -0.667    -7.4       3,955      not run    not read  `grt-9`_
signoff-6   stopped       -20.1     not read  +4.3       4,032      1          not read  `signoff-6`_
signoff-7   sign-off      +3.3      0         -1.1       2,916      0          not read  `signoff-7`_
route-8     detail route  not run   not run   not run    2,916      0          not read  `route-8`_
signoff-8   sign-off      +3.3      0         +4.2       2,916      0          not read  `signoff-8`_
signoff-9   sign-off      +9.1      0         +4.2       3,926      0          17,605    `signoff-9`_
eco-4       ECO           +1.5      0         +5.1       not run    0          17,605    `eco-4`_
signoff-10  sign-off      +9.1      0         +4.2       3,926      0          17,605    `signoff-10`_
place-9     placement     +3.4      0         not run    not run    not run    16,104    `place-9`_
cts-10      clock tree    +0.4      0         +9.4       not run    not run    not run   `place-9`_
grt-10      global route  -78.5     -1.224    -20.5      9,335      not run    not run   `place-9`_
signoff-11  sign-off      +18.3     0         +5.1       3,650      0          18,097    `signoff-11`_
eco-5       ECO           +18.3     0         +5.1       not run    0          18,097    `eco-5`_
signoff-12  sign-off      +18.3     0         +5.1       3,650      0          18,097    `signoff-12`_
eco-6       ECO           +18.3     0         +5.1       not run    0          18,097    `signoff-12`_
==========  ============  ========  ========  =========  =========  =========  ========  ===========

Areas include the 16 macros (4,494 um2 of the core). Later areas are those of the placed cells
after repair, with taps, tree and hold buffers. From grt-5 on, global routing keeps back what
each layer really loses (M2 0.50 down to M7 0.25), so its overflow is not comparable with the
earlier rows. route-4 counts the router's markers after its second iteration, and place-8's
overflow is that of a short global route of its tree stage (place-8). repair-4 counts the
markers of its second trial, on five nets. signoff-3 stopped in its repair round, and its
slack is that round's reading of route-6's extracted wires before any change.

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
.. _place-6: place-6.rst
.. _cts-6: cts-6.rst
.. _cts-7: cts-7.rst
.. _grt-5: grt-5.rst
.. _place-7: place-7.rst
.. _cts-8: cts-8.rst
.. _route-4: route-4.rst
.. _grt-6: grt-6.rst
.. _place-8: place-8.rst
.. _repair-2: repair-2.rst
.. _eco-1: eco-1.rst
.. _grt-7: grt-7.rst
.. _route-5: route-5.rst
.. _repair-3: repair-3.rst
.. _cts-9: cts-9.rst
.. _grt-8: grt-8.rst
.. _route-6: route-6.rst
.. _repair-4: repair-4.rst
.. _signoff-3: signoff-3.rst
.. _route-7: route-7.rst
.. _signoff-4: signoff-4.rst
.. _eco-2: eco-2.rst
.. _repair-5: repair-5.rst
.. _ir-1: ir-1.rst
.. _repair-6: repair-6.rst
.. _signoff-5: signoff-5.rst
.. _repair-7: repair-7.rst
.. _eco-3: eco-3.rst
.. _grt-9: grt-9.rst
.. _signoff-6: signoff-6.rst
.. _signoff-7: signoff-7.rst
.. _route-8: route-8.rst
.. _signoff-8: signoff-8.rst
.. _signoff-9: signoff-9.rst
.. _eco-4: eco-4.rst
.. _signoff-10: signoff-10.rst
.. _place-9: place-9.rst
.. _signoff-11: signoff-11.rst
.. _eco-5: eco-5.rst
.. _signoff-12: signoff-12.rst
