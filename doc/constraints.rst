====================================
Flagstaff-AMF timing constraints
====================================

1 Design
========

Flagstaff-AMF is timed at two levels. The partition ``amf_slice`` is
hardened once and placed eight times, and the top level ``amf_top`` times it
by its timing views. Each level has one constraint file for each mode, in
``constraints/``. All times are in ps and all loads in fF, the units of the
ASAP7 Liberty files.

============================  =====================  ==========================
File                          Level                  Mode
============================  =====================  ==========================
``amf_top.func.sdc``          ``amf_top``            ``func``
``amf_top.shift.sdc``         ``amf_top``            ``shift``
``amf_slice.func.sdc``        ``amf_slice``          ``func``
``amf_slice.shift.sdc``       ``amf_slice``          ``shift``
============================  =====================  ==========================

Synthesis and layout read the functional files. Sign-off reads both modes.

2 Clocks and modes
==================

The clocks are listed below. The uncertainty covers skew and jitter that the
clock tree leaves, and is the same at both levels.

=============  ======  ===========  ===========  ====================  =================
Clock          Level   ``func``     ``shift``    Setup uncertainty     Hold uncertainty
=============  ======  ===========  ===========  ====================  =================
``clk``        both    833          10,000       25                    8
``reg_clk``    top     10,000       10,000       25                    8
=============  ======  ===========  ===========  ====================  =================

In ``func`` the test enables ``test_mode`` and ``scan_en`` are held at 0. In
``shift`` both are held at 1, so that the clock gates stay open and every
scan flip-flop takes its scan input. ``clk`` and ``reg_clk`` are asynchronous
in both modes.

3 Derates and port electrical values
====================================

Every cell and net takes a derate of 5%, early and late. The memories
``fakeram_256x64``, ``fakeram_256x128`` and ``fakeregfile_32x46`` have a
typical view only and take 10% on their arcs. At the top the memories are
instances only in flat timing, and the wider derate applies there.

Every input, clocks included, is driven by a ``BUFx4_ASAP7_75t_L``, and
every output drives 4 fF.

4 Budgets of the top level
==========================

Port budgets count from the mean clock arrival at the level's registers.
Before the clock tree is built they count from the clock edge, and
afterwards each delay names the register nearest the mean as its reference.
The budgets below are those of the interface specification, section 2, and
none is relaxed. Every minimum delay is 0.

============================================================  ===  =======  ==========  ==========
Ports                                                         Dir  Clock    ``func``    ``shift``
============================================================  ===  =======  ==========  ==========
``ing<p>_valid``, ``ing<p>_data``                             in   clk      540         3,000
``ing<p>_ready``                                              out  clk      540         3,000
``ack<p>_valid``, ``ack<p>_data``                             out  clk      335         3,000
``hm<k>_req_ready``, ``hm<k>_rsp_valid``, ``hm<k>_rsp_data``  in   clk      375         3,000
``hm<k>_req_valid``, ``hm<k>_req_data``, ``hm<k>_rsp_ready``  out  clk      375         3,000
``pf_valid``, ``pf_data``                                     in   clk      415         3,000
``pf_ready``, ``pf_done_valid``, ``pf_done_data``             out  clk      415         3,000
``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``       in   reg_clk  5,000       3,000
``reg_ack``, ``reg_rdata``                                    out  reg_clk  5,000       3,000
``scan_in[14:0]``, ``test_mode``, ``scan_en``                 in   clk      417         3,000
``scan_out[14:0]``                                            out  clk      417         3,000
``scan_in[15]``                                               in   reg_clk  5,000       3,000
``scan_out[15]``                                              out  reg_clk  5,000       3,000
``rst_n``                                                     in   clk      0, bounded  0, bounded
``reg_rst_n``                                                 in   reg_clk  0, bounded  0, bounded
============================================================  ===  =======  ==========  ==========

Scan chain 15 holds the ``reg_clk`` flip-flops and chains 0 to 14 hold the
``clk`` flip-flops, so each scan port is timed on the clock of its chain.
The test ports carry no data in ``func`` and keep half a period there, and
``test_mode`` and ``scan_en`` are also held at their mode's value. The resets
have a delay of 0 and the bound of section 6.

5 Budgets of the slice
======================

5.1 Figures
-----------

The slice's ports meet only logic of the top, so their budgets are derived
from the top's paths rather than set by the interface specification. The
derivation uses the figures below, taken at the slow corner (SS, 0.63 V,
100 C) with the 5% derate.

===================================  =============  ==============================================
Item                                 Value          Basis
===================================  =============  ==============================================
Clock to output of a flip-flop       60             DFFHQNx1 and DFFHQNx2, LVT
Setup of a flip-flop                 20             DFFHQNx1 and DFFHQNx2, LVT
Buffered wire on M5 and M6           55 per 100 um  BUFx4 into 100 um of M5 with the platform's RC
Slice send register to its pin       100            first synthesis, inverter and port buffer
===================================  =============  ==============================================

The slices, about 125 by 114 um, stand in two columns of four beside a
central spine, with their pins on the spine edge. A slice pin then lies at
most about 170 um from the middle of the spine, about 450 um from its ends,
and about 430 um from the east strip. The derivation assumes that the
acknowledge and host-memory arbiters stand in the middle of the spine.

5.2 Derivation
--------------

Each input budget is the time that the top takes before the pin, and each
output budget the time that the top keeps after it, up to the capture edge.
The slice keeps the rest of the 833 ps cycle, less the 25 ps of setup
uncertainty. The estimate is the top's need by the figures above.

.. list-table::
   :header-rows: 1
   :widths: 30 34 10 12 14

   * - Ports
     - Path in the top
     - Estimate
     - Budget
     - Slice keeps
   * - ``rst_n``, ``put_valid``, ``put_addr``, ``gen_switch``, ``flush``,
       ``gen_threshold``, ``ack_credit``, ``mreq_credit``
     - register at an end of the spine, then up to 450 um of wire
     - 310
     - 350 in
     - 458
   * - ``req_valid``, ``req_data``
     - VOQ head, slice arbiter with credit, 4:1 select and its fan-out,
       60 um of wire
     - 335
     - 400 in
     - 408
   * - ``rsp_valid``, ``rsp_data``
     - response register in the east strip, slice decode, up to 430 um of
       wire
     - 335
     - 400 in
     - 408
   * - ``req_credit``, ``rsp_credit``, ``put_done``, ``ack_valid``,
       ``ack_data``, ``mreq_valid``, ``mreq_data``
     - wire, arbiter, select and setup in the spine or the east strip
     - 380
     - 660 out
     - 148
   * - ``scan_in``, ``scan_out``, ``test_mode``, ``scan_en``
     - no data in ``func``
     - none
     - 417
     - 391

Every channel between the slice and the spine is credit based, so no path
runs from a slice register through the spine and back in one cycle. The
output budget leaves the spine 660 ps to carry a sent word to its buffer or,
for an acknowledge, to the crossbar's select register, and the slice drives
every output from a flip-flop.

In ``shift`` every port of the slice has 3,000 ps each way, as the top's
ports do. Every minimum delay is 0.

6 Exceptions
============

Each exception stands in the files with its reason above it.

.. list-table::
   :header-rows: 1
   :widths: 34 10 8 48

   * - Exception
     - Modes
     - Level
     - Reason
   * - ``test_mode`` and ``scan_en`` held at 0
     - ``func``
     - both
     - The test enables are tied off.
   * - ``test_mode`` and ``scan_en`` held at 1
     - ``shift``
     - both
     - The clock gates stay open and every scan flip-flop takes its scan
       input.
   * - ``clk`` to ``reg_clk`` and back: maximum delay of 833 ps that ignores
       clock latency, and no hold check
     - both
     - top
     - The clocks are asynchronous. Every crossing lands on a synchronizer
       or on data that a synchronized handshake holds, and one core period
       keeps it inside the handshake's count of cycles.
   * - ``rst_n`` and ``reg_rst_n``: input delay 0, maximum delay of 833 ps,
       and no hold check
     - both
     - top
     - The resets are asynchronous at their pins and reach only the reset
       synchronizers. The zero delay gives the timer an arrival, and the
       bound is what holds.
   * - Setup false path to the ``scan_in`` pins of the slices
     - ``func``
     - top
     - ``scan_en`` is held at 0, so those pins reach nothing that the
       slices' outputs or registers depend on. This is shown by the slices'
       equivalence with ``scan_en`` held at 0 (final netlist against the
       RTL, which reads no ``scan_in``). The shift mode times the paths, and
       hold stays.

No multicycle path or clock group is used, and the false path to the slices'
``scan_in`` pins is the only setup false path. The longest maximum delay is
one core period, 833 ps.

7 Synthesis
===========

Synthesis reads the functional constraints of its level and takes the clocks
as ideal at the registers, since the budgets count from the mean arrival
there. It maps to the LVT and SLVT cells of the slow corner, keeps every
register of the RTL under its own name and polarity, keeps the instantiated
clock gates, and uses no flip-flop that lacks a scan twin, apart from the
reset synchronizers'. The top reads the slice as a black box until the
slice's slow timing view exists, and that view afterwards. Given a floorplan
of its level, synthesis also estimates the wires from the die, the pins and
the placed macros.
