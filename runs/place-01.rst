======================================
place-01: first placement at full size
======================================

1 Run
=====

The whole RTL at ``DESTINATIONS`` = 64 was synthesized at the slow corner and
taken through floorplan, power grid, scan and placement with NUM_CORES = 8
(RTL of commit 7a4b9a9, flow of commit 6a10787). Timing is at SS with 5% OCV,
the specification's uncertainty, scan flops and clock gates in, and ideal
clocks. The SRAMs are timed from their typical-only views with a 10% derate,
so every figure that crosses a macro is an estimate.

.. image:: place-01.png
   :width: 400

2 Results
=========

The figures below were read from the flow's placement reports.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Synthesized cells (first synthesis of the real RTL)
     - 53,234
   * - Synthesized cells (this run)
     - 55,743
   * - Placed instances (taps, ties and repair buffers included)
     - 60,017
   * - Cell area, macro area
     - 10,088 um2, 9,167 um2
   * - Core
     - 146.556 x 234.360 um (1.599:1)
   * - Utilization at the start, after placement
     - 52.0%, 56.1%
   * - SLVT cells
     - 1 (0.0%)
   * - Trial global route overflow
     - 0 (20.4% of the resources, M3 38%)

Slack per clock is given below in ps.

.. list-table::
   :header-rows: 1

   * - Clock
     - WNS
     - TNS
     - Failing endpoints
   * - clk_core
     - -25.7
     - -858
     - 84
   * - tx_clk
     - +412.1
     - 0
     - 0
   * - hclk
     - +886.1
     - 0
     - 0
   * - tx_fclk0 to tx_fclk3
     - -161.9 to -128.6
     - about -5,150 each
     - 65 each

3 Diagnosis
===========

Every failing clk_core endpoint starts at the ``rdreq_ready`` port. Its 65%
input budget leaves about 310 ps, and the port fans out into the issue unit's
queue enables through several gates::

  clk_core  -25.7  rdreq_ready  scheduler.issue_unit.rdreq_data[6]$_DFFE_PP_/D
  clk_core  -19.6  rdreq_ready  scheduler.issue_unit.request_header[1]$_DFFE_PP_/D

The worst register-to-register path has +53 ps (cursor select into the
working cursor), and the worst output +72 ps. The clk_core miss is within the
44 ps allowed at this stage. The fix is to let ``rdreq_ready`` reach one gate
and the port register enables only.

The forwarded-clock misses are expected before the clock tree. With ideal
clocks the data's clock-to-output delay is compared against a bare window of
±22 ps, while the clock at the port has no latency.

Synthesis merged the four lanes' identical ``tx_valid`` launch flops into one
flop that drives all four pins. That breaks the plan's matched launch flop per
lane and must be fixed in the RTL before the clock tree is built.

A first synthesis with ``scan_en`` and ``test_mode`` left free showed paths of
up to -289 ps from those pins through the reset and scan-enable trees. The
flow now frees them from case analysis only for buffering, behind a false path
that exists only in the flow; the sign-off SDC holds them at their mode values.

4 Checks
========

``signoff run signoff/txseg.toml --early`` on this database passed lock,
placement, exceptions, constrained and sdc (SIGNOFF PARTIAL).
``tests/check_floorplan.tcl`` passed. It was also run once on a copy of the
database with payload SRAM A turned from MY to R0, and failed as it should::

  FAIL orientation            datapath.payload_a.macro R0 (wanted MY)
  FAIL keep_out               8259 cells in a macro keep-out

Not run here: clock tree, routing, hold with propagated clocks, shift-mode
timing, IR drop.
