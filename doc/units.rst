.. ---------------------------------------------------------------------------
.. units.rst  Benxi-EPD unit boundaries inside the RTL
.. ---------------------------------------------------------------------------

==========================
Benxi-EPD unit interfaces
==========================

1 Conventions
=============

Every unit runs on ``clk`` and takes the synchronized reset ``reset``, active
high and synchronous, except the ring node and the ring side of the crossing,
which run on ``ring_clk`` with ``ring_reset``. A ``valid``/``ready`` pair
transfers on a rising edge with both high. A ``valid`` without ``ready`` is a
single-cycle event that the receiver always takes. Numbers are in the formats
of the block specification, section 2.3. Widths are given in brackets.

Macros are instantiated in ``benxi_epd`` through their wrappers, with the
instance names of the block specification, section 5. Each wrapper holds its
macro as ``u_macro``. Units reach the macros through the ports below. A
synchronous single-port or two-port read issued at an edge returns its word
after that edge.

2 Job path
==========

2.1 Ingress to scheduler
------------------------

============================  ===  ===================================================
Signal                        Dir  Meaning
============================  ===  ===================================================
slot_free[7:0]                in   slot s holds no subcarrier
sc_valid                      out  a subcarrier's Gram and matched-filter writes are done
sc_slot[2:0]                  out  its slot
sc_tag[15:0], sc_n0[31:0]     out  its tag and floored N0
sc_modulation[15:0]           out  configuration sampled for its frame
sc_beta[7:0]                  out
============================  ===  ===================================================

The ingress takes the slots in turn and starts a message only when
``slot_free`` shows its slot free. It writes the Gram bank of the slot's
parity with ``gram_we``, ``gram_wparity``, ``gram_waddr[7:0]`` and
``gram_wdata[63:0]``, one word a cycle, and the array grants no read of that
bank in such a cycle. It writes ``u_mf_store`` with ``mf_we``,
``mf_waddr[6:0]`` and ``mf_wdata[63:0]`` while ``mf_wready`` is high, which
is low in a cycle in which the array reads that store. ``sc_valid`` follows
the slot's last write.

2.2 Scheduler to array
----------------------

======================  ===  =====================================================
Signal                  Dir  Meaning
======================  ===  =====================================================
job_valid, job_ready    out  a job issues on the handshake
job_parity              out  slot parity (Gram bank and matched-filter half)
job_slot[2:0]           out
job_iter[1:0]           out  1, 2 or 3
job_n0[31:0]            out  floored N0 of the slot's subcarrier
job_modulation[15:0]    out  configuration of the slot's frame
job_beta[7:0]           out
======================  ===  =====================================================

2.3 Scheduler, damping and LLR
------------------------------

=========================  =====  ===============================================
Signal                     From   Meaning
=========================  =====  ===============================================
prior_done_valid           damp.  one prior word written
prior_done_slot[2:0]       damp.
prior_done_half            damp.  0 for iteration 1, 1 for iteration 2
reserve_valid              sched  an iteration-3 job issues and reserves an entry
reserve_ready              LLR    fewer than 32 entries are reserved
reserve_spare              LLR    fewer than 31 entries are reserved
reserve_slot[2:0]          sched
reserve_tag[15:0]          sched
reserve_modulation[15:0]   sched
slot_done_valid            LLR    the eight LLR beats of a slot are in the store
slot_done_slot[2:0]        LLR
=========================  =====  ===============================================

``reserve_valid`` is high exactly when an iteration-3 job transfers, and such
a job is offered only while ``reserve_ready`` is high.

3 Array
=======

3.1 Store reads
---------------

===============================  ===  ============================================
Signal                           Dir  Meaning
===============================  ===  ============================================
gram_write[1:0]                  in   the ingress writes bank b, which takes no read
gram_re0, gram_raddr0[7:0]       out  read of u_gram_bank0
gram_rdata0[63:0]                in
gram_re1, gram_raddr1[7:0]       out  read of u_gram_bank1
gram_rdata1[63:0]                in
mf_re, mf_raddr[6:0]             out  read of u_mf_store, has priority
mf_rdata[63:0]                   in
prior_re, prior_raddr[6:0]       out  read of u_prior_mean and u_prior_prec
prior_mean_rdata[63:0]           in
prior_prec_rdata[63:0]           in
===============================  ===  ============================================

3.2 Layer results
-----------------

The array emits the eight layer results of a job in layer order on one
``valid``/``ready`` interface, ``res_*``.

==========================  ==========================================================
Signal                      Meaning
==========================  ==========================================================
res_valid, res_ready        one layer result
res_parity, res_slot[2:0]   slot parity and slot
res_layer[2:0]
res_iter[1:0]
res_p[17:0]                 P_ii, UQ5.13
res_mu_re[17:0]             mu_i
res_mu_im[17:0]
res_lp[17:0]                N0 lambda used for the job
res_gp_re[17:0]             N0 gamma used for the job
res_gp_im[17:0]
res_gd[17:0]                2 G_ii real part, signed
res_lp1[16:0]               N0 lambda of iteration 1
res_r0[15:0], res_n0s[4:0]  recip(N0)
res_r0l[16:0]               rnd(r0 * 23637, 14)
res_modulation[1:0]         the layer's modulation code
res_beta[7:0]
res_flag                    numeric flag of the layer so far
==========================  ==========================================================

4 Reciprocal unit
=================

The reciprocal unit has three identical client ports, ``a_`` for the array,
``c_`` for the cavity and ``m_`` for the moment unit.

=====================  ===  ==================================================
Signal                 Dir  Meaning
=====================  ===  ==================================================
x_req_valid            in   request
x_req_ready            out  grant
x_req_x[31:0]          in   operand
x_req_tag[3:0]         in   client's tag, returned with the result
x_rsp_valid            out  result, from a register of this port
x_rsp_r[15:0]          out  mantissa
x_rsp_n[4:0]           out  shift
x_rsp_flag             out  the operand was below 16
x_rsp_tag[3:0]         out
=====================  ===  ==================================================

A request that transfers on edge k has its result on the ``rsp`` outputs from
edge k+5 to edge k+6. The client always takes it.

5 Cavity, moment and damping
============================

5.1 Layer context
-----------------

The cavity takes each layer from the array into one of six entries of a
context table and keeps there the fields that later stages read only once:
slot, layer, iteration, beta, N0 lambda, N0 gamma, the cap of the prior
precision, recip(N0) and the flag. A 3-bit tag names the entry on every later
interface, and the damping unit frees it with ``tag_free_valid`` and
``tag_free_tag`` after the prior write. The cavity refuses a new layer while
no entry is free.

5.2 Signals
-----------

The following table lists the interfaces between the three units.

=============  =========  ================================================================
Interface      Direction  Fields
=============  =========  ================================================================
``cm_``        cavity to  ``valid``/``ready``, tag, t (two parts), gl, modulation, for
               moment     layers of iterations 1 and 2
``mc_ mp_``    moment     tag, returning recip(N0) (``mc_r0``, ``mc_n0s``) and the
               reads      store address (``mp_slot``, ``mp_layer``) of the entry
``cd_``        cavity to  ``valid``/``ready``, ih, t ih (``cd_ti``) and the flag of each
               damping    layer of iterations 1 and 2, in cavity order
``md_``        moment to  ``md_valid`` and tag, in the cycle after the post-store write
               damping
``dc_``        damping    tag, returning slot, layer, prior half, beta, N0 lambda,
               reads      N0 gamma and the cap
``cl_``        cavity to  ``valid``/``ready``, slot and layer of a layer of iteration 3,
               LLR        after its cavity-store write
=============  =========  ================================================================

For every layer of every iteration the cavity writes its stores with
``cav_we``, ``cav_waddr[5:0]`` (8 slot + layer), ``cav_mean_wdata[63:0]`` and
``cav_var_wdata[63:0]``. The moment unit writes K1 and K2 with ``post_we``,
``post_waddr[5:0]``, ``post_mean_wdata[63:0]`` and ``post_var_wdata[63:0]``.
The damping unit reads them back with ``post_re``, ``post_raddr[5:0]``,
``post_mean_rdata[63:0]`` and ``post_var_rdata[63:0]``, and writes the priors
with ``prior_we``, ``prior_waddr[6:0]``, ``prior_mean_wdata[63:0]`` and
``prior_prec_wdata[63:0]``. Each prior write also raises
``prior_done_valid``.

The cavity stamps each layer with a cycle count when it leaves the array and
marks it when it waits. The moment unit marks its own waits on
``md_stalled``. The damping unit's assertion holds every layer that did not
wait to at most 40 cycles from the array to its prior write.

6 LLR unit
==========

The LLR unit reads the cavity stores with ``cav_re``, ``cav_raddr[5:0]``,
``cav_mean_rdata[63:0]`` and ``cav_var_rdata[63:0]``. It reaches
``u_llr_store`` with ``llrs_ce``, ``llrs_we``, ``llrs_addr[7:0]``,
``llrs_wdata[63:0]`` and ``llrs_rdata[63:0]``, and drives the LLR stream
ports through its skid buffer.

7 Configuration
===============

The ring node drives ``ring_modulation[15:0]``, ``ring_beta[7:0]`` and the
one-cycle ``ring_update`` when a taken frame completes. The crossing
``epd_cfg_sync`` delivers ``cfg_valid``, ``cfg_modulation[15:0]`` and
``cfg_beta[7:0]`` in the clk domain. ``cfg_valid`` is low after a clk reset
until the first configuration arrives.

8 Clock gates
=============

Every clock gate is an ``epd_clock_gate``, which holds the kit's latch-based
clock-gate cell. The following table lists its ports.

===========  ===  ==============================================================
Signal       Dir  Meaning
===========  ===  ==============================================================
clk          in   the module's ungated clock
enable       in   passes the clk edge that ends a cycle in which it is high,
                  latched while clk is low
test_enable  in   while high, passes every clk edge whatever the enable
gated_clk    out  the gated clock
===========  ===  ==============================================================

There are two kinds of gate. Each lane, the cavity, the moment unit and the
damping unit has one unit gate, ``u_clock_gate``, which clocks the registers
of the unit outside a fine group. Its enable is the unit's activity ORed with
``reset``. The lanes, the ingress, the scheduler, the LLR unit and the
inversion array have fine gates, ``u_gate_<group>`` with the output
``<group>_clk``, one for each group of at least 8 flops that are written
together. Behind a fine gate the registers are written on every edge of
``<group>_clk``. Where a group takes data from several sources, the data
multiplexer remains.

The gates follow these rules:

- The ``clk`` input of every gate is the module's ungated ``clk``, never the
  output of another gate, so gates are one level deep. The fine gates of a
  lane do not sit behind its unit gate.
- The ``test_enable`` input of every gate is ``scan_en``, so the lanes, the
  ingress, the scheduler, the LLR unit, the inversion array, the cavity, the
  moment unit and the damping unit each take ``scan_en`` as an input.
- A fine gate's enable is exactly its group's write condition, with no
  unit-activity term. A gate's enable holds ``reset`` only where its
  registers have a reset, which is the case for every unit gate and for no
  fine group.
- A fine gate's enable is a register output or one level of decode from
  registers, some of which form the condition a cycle ahead. Six fine gates
  take a handshake through another unit instead.
- The stream skid registers and the registers on top-level ports stay on the
  ungated ``clk``.

Some fine enables come across a unit boundary. Each lane's load descriptor
gate takes the lane's ``job_valid``, the array's dispatch strobe, which also
opens the lane's unit gate. The scheduler's slot gates decode ``sc_valid``
and ``sc_slot`` from the ingress, and the LLR unit's entry and slot gates take
``reserve_valid`` from the scheduler. The block specification, sections 3.3
to 3.11, lists every gate with its registers and enable.
