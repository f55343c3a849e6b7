.. ---------------------------------------------------------------------------
.. clock_trunk.rst  Clock trunk to group taps against the stock tree
.. ---------------------------------------------------------------------------

=============
Clock trunk
=============

1 Run
=====

Both trees were built on one placed database, the placement of the RTL at
commit 024f0e1, by the tree step alone (``do-cts`` of the flow, 4 threads),
with the scripts of the commit that adds ``CLOCK_TRUNK``. The stock tree ran
with ``CLOCK_TRUNK=0`` and the trunk with ``CLOCK_TRUNK=1``. Every figure
below is from the tree step after its repair, at the slow corner with the
flow's setup, and none is from global or detailed routing.

2 What was built
================

``flow/scripts/clock_trunk.tcl`` finds the groups by query after the macro
clock pins are taken off. Each clock gate is a group with the registers
behind it, and gates whose registers centre within 40 um share one tap. The
ungated registers are split into three clusters by position. On this
placement that gave the following taps.

==================  ================  =====  ====================
Tap                 Centre (um)       Loads  Registers behind it
==================  ================  =====  ====================
lane0               111.0, 135.9      gate   3,524
lane1               136.6, 43.2       gate   3,524
lane2               65.1, 43.9        gate   3,524
moment              235.2, 56.2       gate   1,254
damping, cavity     185.5, 97.1       gates  626 and 1,167
free0               29.3, 102.8       3,711  3,711
free1               214.5, 132.5      800    800
free2               155.1, 91.9       699    699
==================  ================  =====  ====================

A BUFx24 beside the clk pin drives a spine of 221.6 um with one more BUFx24,
to a hub at 140.4, 87.6 um, the point with the shortest longest way to any
tap (126.2 um). At the hub one BUFx24 for each tap drives that tap. A gated
tap is the clock gate itself, moved to the centre of its registers and sized
up to ICGx5. A free tap is a BUFx24 whose net the tree builder takes over.
The trunk nets carry a rule of double width and spacing on M6 and M7
(``create_ndr``, ``assign_ndr``), and the trunk cells are dont_touch. The tree
builder then runs with ``-clk_nets`` on the free tap nets, the gated nets and
the ring_clk port net.

After the tree, ``clock_trunk_balance.tcl`` measures the mean late arrival of
each free tap and each gate, and puts BUFx4 delay buffers in front of the
early ones until the next one would overshoot the latest. The following table
gives the means in ps.

========  =========  ======  ====  =====
Unit      Registers  Before  Pads  After
========  =========  ======  ====  =====
moment    1,254      321.2   0     321.2
damping   626        271.0   2     324.7
cavity    1,167      293.2   1     319.8
lane2     3,524      324.6   0     324.6
lane1     3,524      317.9   0     317.9
lane0     3,524      306.4   1     334.4
free0     3,711      286.1   1     314.3
free1     800        298.7   1     327.4
free2     699        247.0   3     327.5
========  =========  ======  ====  =====

One delay buffer adds about 28 ps, so a unit can be matched to the latest
only within about 14 ps. The macros were then hung on the register tree 30 ps
ahead of the register mean, as with the stock tree.

3 Results
=========

The clock lines of the tree step's own report (in-session estimate) read as
follows. Stock tree:

.. code-block:: text

   slow     registers   18829   293.8   303.6   330.1    36.3
   slow     all         18845   263.1   303.6   330.1    67.0
     244.8   354.1 latency

Trunk:

.. code-block:: text

   slow     registers   18829   294.0   303.8   343.2    49.2
   slow     all         18845   264.0   303.8   343.2    79.2
     245.2   368.2 latency

The following table compares the two. Latest insertion is the report's late
latency, arrivals are midway between early and late, and the port registers
are the 349 registers on paths from and to the data ports, given as their
offset from the mean of all sinks. The hold buffers are those that the
tree step's repair inserted. Times are in ps.

==============================  ====================  ====================
Figure                          Stock tree            Trunk
==============================  ====================  ====================
Latest insertion, late derate   354.1                 368.2
Arrival min, mean, max          263.1, 303.6, 330.1   264.0, 303.8, 343.2
Skew, every flop and macro pin  67.0                  79.2
Skew, registers alone           36.3                  49.2
Port registers from the mean    -8.2 to +26.5         -5.2 to +30.7
Setup WNS, slow                 +22.6                 +20.0
Hold WNS, slow and fast         +15.9, +5.2           +20.9, +5.3
Hold buffers inserted           2,905                 5,136
Clock tree nets                 611                   866
==============================  ====================  ====================

The report of every sink (``make clock-sinks``) loads the saved database
afresh. For the stock tree it gives the same figures as the step's report.
For the trunk it gives the trunk about 30 ps later (latest insertion 397.1,
mean 336.6, skew 69.6) and a fast-corner hold slack of -12.1 ps, so the
estimate of the new trunk nets differs between the building session and a
later one. The cause was not found, and global routing of the trunk was not
run to settle it.

4 Diagnosis
===========

The stock tree keeps more margin to both limits, and the flow keeps it
(``CLOCK_TRUNK = 0``). The trunk loses for three reasons. The way from the
corner port to the far groups costs as many buffer stages as the upper levels
of the stock tree: the spine alone reaches the hub at about 160 ps late,
because one stage over about 200 um of wire is slow. Every gated group then
adds its clock gate (60 to 70 ps for ICGx5) in front of a tree of 130 to 160
ps. The delay buffers come in steps of about 28 ps, so the register spread
stays at 49 ps against 36 for the stock tree, the hold repair needs 77% more
buffers, and the macros, hung on the free taps, land up to 20 ps off their
target.

A first version on the previous RTL's placement gave every branch the same
wire length through a corner buffer, with spans of 90 um. It had six BUFx24
stages to each tap, reached the taps at about 250 ps, and put the mean
register arrival at 396 ps, so the corners were dropped and each tap got its
own driver at the hub.

5 Not done
==========

- The trunk nets have the rule of double width and spacing, but nothing
  keeps them on M6 and M7: ``set_routing_layers -clock`` would move every
  upper tree net there as well.
- Global route, detailed route and the sign-off clock check were not run on
  the trunk, since neither tree reached a routed DEF in this run.
- No picture of the trunk was made. ``save_image`` without the GUI cannot
  highlight cells, and in the GUI under an offscreen display it wrote no
  image.
- The branches have no equal wire length, and the spine span, the cluster
  count and the merge distance were not swept on this placement.
