cts-4: a shallower register tree and faster bank clock gates
============================================================

Trials of the clock-tree stage on the placed database of place-4 (frozen RTL), run as the
stage script alone, against cts-3 on the same database. They are not yet carried through
global and detailed routing.

What the tree looked like
-------------------------

The tree builder puts the 208 bank clock gates on a tree of their own and the 3,937 ungated
registers on another, about 8,800 registers sitting behind the gates. It then delays the
register tree's root by four buffers (about 100 ps) to meet the gated side. A gated path at
SS spends about 78 ps from the port to the gate tree's root, 140 ps in the gate tree, 28 ps in
the ``ICGx1`` in LVT that synthesis leaves, and 85 to 110 ps in the tree under each 512-register
gate. With 20 registers and 30 um a cluster, the register tree had leaves at depths of 5
and 6 buffers, and one last-level buffer drove 27 leaves at 75 ps of slew, which made the
south-west ``u_ingress.data_spare`` registers the latest.

Changes
-------

* Every bank clock gate is sized to ``ICGx4`` in SLVT, the cell of the macro gates.
* Clusters of 30 registers within 40 um, which gives 138 leaves, all at depth 6.

A third step, which stepped early leaf buffers down a size for four rounds, was tried as
well. On this database it did not bring the latest leaf in (339.6 ps in every round) and
was left out.

Results
-------

From ``scripts/clock_report.tcl`` (placement estimate, one corner a session), the stage's
reports and the hold repair's log:

================================  ===========  ==============  ====================
Figure                            cts-3        cts-4           cts-4 with leaf step
================================  ===========  ==============  ====================
``clk`` skew, SS (ps)             58.2         54.4            55.5
``clk`` insertion, SS (ps)        374.4        349.3           346.4
``clk`` skew, FF (ps)             59.5         39.8            35.7
Least macro lead, FF (ps)         54.6         53.5            50.4
Hold endpoints before repair      not read     6,326           5,842
Hold buffers                      10,335       8,669           7,980
Worst setup slack (ps)            +0.30        +1.11           -0.25
Worst hold slack (ps)             +9.67        +9.76           +9.79
``clk`` tree buffers              1,439        1,294           1,294
Cell area with macros (um2)       17,145       16,992          16,810
================================  ===========  ==============  ====================

``ring_clk`` skew rose from 20.3 to 31.2 ps at SS, still under 40. The plan's aims are met
at FF and still missed at SS, where insertion stays about 50 ps over 300 ps. A shorter
gated path needs shallower trees under the 512-register gates or a faster way from the port
to the gate tree. The stage script carries the two changes above from this record's commit on; the
next full pass starts from it.
