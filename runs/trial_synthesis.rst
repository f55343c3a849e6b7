.. ---------------------------------------------------------------------------
.. trial_synthesis.rst  First synthesis of the complete RTL
.. ---------------------------------------------------------------------------

=================
Trial synthesis
=================

1 Run
=====

The complete RTL at four lanes was synthesized by ``make synth`` at the slow
corner (SS, 0.63 V, 100 C) on the LVT and SLVT Liberty of the restricted cell
list, with registers kept as written and the functional constraints. The
netlist has no banned instance and 16.1% SLVT, so it is compliant.

2 Result
========

The following table gives the figures of the netlist. Area is the standard-cell
area from the cells' outlines, without the macros. The slack is the
synthesis estimate with ideal clocks.

==================================  ============  =============
Figure                              Planned       Synthesized
==================================  ============  =============
Standard cells                      about 50,000  165,962
Flip-flops                          not planned   27,126
Standard-cell area                  7,400 um2     23,876 um2
SLVT share                          at most 25%   16.1%
Banned instances                    0             0
Worst setup slack, clk              0 ps          -121 ps
==================================  ============  =============

The following table gives the cells by unit against the plan's budget.

=======================  ===========  =========  ========
Unit                     Budget       Cells      Flops
=======================  ===========  =========  ========
four lanes               26,000       82,632     14,096
array control            10,000       2,023      544
moment                   6,000        40,831     4,824
reciprocal               3,000        1,679      296
cavity and damping       5,000        18,484     2,850
ingress, LLR, scheduler  4,500        18,083     4,390
ring and crossing                     317        122
top level and wrappers                1,913      4
=======================  ===========  =========  ========

3 Diagnosis
===========

The design is 3.3 times the planned size, and 1.1 times the 150,000 cells
that the locked limit of 100,000 allows a synthesized netlist. The moment
unit alone is 41,000 cells and each lane 20,700, against 6,000 and 6,500
planned. One cell in six is a flip-flop. The outline follows the
synthesized area, so the core is 303 by 189 um instead of 187 by 117 um.

The latest path runs from the reciprocal's response tag register
(``u_recip.m_rsp_tag``) through a select, a sum and a carry chain to
``u_moment.k1_re_high``, about 30 cells in one cycle. Layout repair closed it
(see *First placement*), but it is the first to miss once wires are real.

4 Decision
==========

A lane holds a whole job in about 3,500 flip-flops, so it cannot come near
the 6,500 cells planned, and four lanes alone exceed the 50,000 planned for the
block. Each lane runs its own job, so the lane-cycles per subcarrier do not
depend on the lane count, and ``LANES`` was set to 3, the count nearest the
planned size. The cavity, moment and damping units were rebuilt for the
array's real layer rate. *Three-lane placement* gives the result.

Equivalence of this netlist with the RTL and its gate-level simulation were
not run.
