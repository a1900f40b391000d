Run 049: both products laid out again with the AXI slave mend
==============================================================

The AXI slave dropped a write whose address and data came at different AXI
edges, and its ready outputs reached the pins one AXI cycle after the
synchronized reset copy, so a request could be accepted at the edge that ends
cycle *a+2* or *a+3* of a core reset. The mend (commit b6c06d8) takes each
half of a write at its own handshake and adds a second synchronizer for each
reset pin (``edge_sync``), whose falling-edge second stage forces the readies
a core cycle and a half ahead of each AXI edge. Only the top's netlist
changes. Both partitions and both tops were built from an empty build folder
by make, with the scripts of commit 8733a48, which adds to the mend a slew
repair in the tops' ECO stage. Every level was judged with ``signoff run``
(``--record`` at each level) and the project's checks.

The new tests of the top bench (split writes in both orders with lags of one
to four AXI cycles, and core and AXI reset sweeps from four cycles before to
thirteen after a request) fail on the old RTL and pass on the mended one at
64 and 128 paths. On the old RTL the first failures were::

    split_write:  cycle 53: awready 0 wready 0 arready 1 while the slave holds the address of AXI 0
    accept_core:  cycle 53: awready 0 wready 0 arready 1 at the AXI edge that ends cycle a+3 of a core reset (a = 50)
    accept_axi:   cycle 53: awready 0 wready 0 arready 1 at the AXI edge that ends cycle a+3 of an AXI reset (a = 50)

With the ready check turned off in a scratch copy, ``split_write`` shows the
hang itself (``AXI 0 write 9004 accepted in cycle 55 has no response after 66
cycles``).

Flow changes that the mend needed
---------------------------------

- Synthesis merged each edge copy's first stage with the two-flop
  synchronizer's first stage of the same pin, so that one flop fed two
  chains, which the crossings check rejects. The top's synthesis hook keeps
  all four first stages and names the second stages ``stage2``.
- The tops keep DFFLQx4 out of the mapping, and the scan step swaps the two
  DFFLQN for SDFLx1. Each follows its own first stage in a chain; the scan
  trace counts no shift cycle for a falling-edge flop behind a rising-edge
  one (chain 6 of the derivative top shifts in 10,120 cycles with 10,122
  flops). A trace that counted every flop made the shift bench fail, as it
  must.
- The top's clock script takes SDFL clock pins as register sinks.
- The first standard top's signoff read one data slew of 120.3 ps against
  120 ps (``_07573_/B``). The tops' ECO stage now takes the driver of each
  data pin within 2 ps of the limit one flavour faster at the slow corner
  (one NAND2 on the standard top, none on the derivative top). The ECO,
  final and view stages of both tops were run again for it.

Before and after at the tops
----------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - standard, release 2.1 (run 045)
     - standard (this run)
     - derivative (run 048)
     - derivative (this run)
   * - top ``signoff``
     - OPEN on the equiv tool row
     - OPEN on the equiv tool row, 28 passed
     - FAIL
     - FAIL on record alone (see below); open: equiv, DRC, levels
   * - top setup / hold (signoff)
     - +3.7 / +6.2 ps
     - +11.2 / +7.3 ps
     - -14.0 / -6.1 ps
     - +0.9 / +6.2 ps
   * - flat setup / hold
     - +3.7 / +6.2 ps
     - +11.2 / +5.0 ps
     - -19.1 / -6.3 ps
     - +0.9 / +7.1 ps
   * - core insertion from the pin, flat
     - 514.8 to 563.5 ps
     - 489.8 to 565.8 ps
     - 599.5 to 670.0 ps
     - 576.3 to 656.0 ps
   * - AXI registers, flat
     - up to 600.4 ps
     - 596.0 to 598.7 ps
     - up to 682.2 ps
     - 661.9 to 664.9 ps
   * - block-wide skew, flat (100 ps)
     - 85.6 ps
     - 108.9 ps FAIL
     - 82.7 ps
     - 88.6 ps
   * - clock slew, flat (60 ps)
     - 56.8 ps
     - 64.6 ps FAIL (one pin)
     - 792 pins over
     - 792 pins over
   * - IR drop, power
     - 1.122%, 466.0 mW
     - 1.127%, 467.7 mW
     - 1.103%, 497.5 mW
     - 1.103%, 497.5 mW

The derivative top was built on the routed partition's views in this run
(run 048 used the partition's clock-tree views), which is the main reason
for its better timing: signoff slack passes, and flat timing meets setup by
0.9 ps.

Partitions
----------

Neither partition's netlist changed. ``oam_group`` ends SIGNOFF PASS (28
passed; setup +7.7 ps, hold +5.1 ps, IR 0.292%, 57.6 mW), and its figures
were written to ``runs/signoff.csv``. ``oam_group128`` repeats run 048 to
the cell (75,062 cells, setup +7.2 ps, hold +7.9 ps, IR 0.338%, 61.3 mW):
its data slews (11 pins, 177.3 ps) and its status-row clock slew (74.7 ps at
the typical corner) stay open in the pending list. The ``--record`` run
failed its record check on the pending row that said no record row was
written. With the row taken out, a second whole run ended::

    SIGNOFF OPEN oam_group128 (not signed off): 27 passed; open: clocks, electrical

The project's checks on the partitions: the standard partition's tree now
reaches its latest flop 192.2 ps after its pin (145.6 ps earliest, skew
46.6 ps), against 190 ps; release 2.1's tree, built with that release's
scripts, reached 188.3 ps. Its clock slew, layout figures (53.2% starting,
64.0% final, SLVT 6.2%, trunk 92.6% on M5 and M6), latency, spare cells (64
groups within 14.26 um) and scan shift pass. The derivative partition's
checks give run 048's figures (tree 171.9 to 227.5 ps, 99 clock pins over
60 ps, all else passing).

What failed or was not run
--------------------------

- Standard top: block-wide skew 108.9 ps (two spine registers of slice 5 at
  489.8 ps, the AXI registers at 598.7 ps), the clock slew at the divider
  leaf buffer's input (64.6 ps at ``clk_leaf_divider/A``), and the view
  comparison (five ``rx_valid`` setup slacks 5.0 to 5.2 ps apart between the
  partition's Liberty and flat timing). Release 2.1's top passed all three.
- Derivative: insertion (core registers 576.3 to 656.0 ps against 570 ps), clock slew (the partition's 99 pins in each copy), the view comparison (partition 0's ``rx_valid`` and four ``rx_data`` slacks 5.4 to 6.1 ps apart), DRC (two V1.S.2 markers at (24.4, 110.0) um inside partitions 6 and 7, as in run 048) and the levels check (the partition is not a pass).
- The derivative top's first signoff read the pending rows for its run 048
  setup miss and record, which this layout no longer needs, so its slack and
  record items failed on the stale rows; ``--only slack`` after the rows were
  removed: ``PASS slack 30 of 30 items`` (setup +0.9 ps, hold +6.2 ps). Its
  second whole run, started with the rows removed, ended::

      SIGNOFF FAIL oam_egress128 (not signed off): 26 passed; failed: record; open: equiv, drc, levels

  Its record miss is a power of 7.4 mW: the partition's second whole run,
  started beside it in the partition's sign-off folder, had emptied that
  folder when the top's power check read the partition's report, so the top
  counted no partition power, and its levels check found no partition run.
  ``--only power,ir,levels,record`` afterwards gave ``PASS power``, ``PASS
  ir`` (1.103%, 497.5 mW), ``OPEN levels`` (the partition is OPEN) and ``PASS
  record 2 of 2``. A whole top run after the partition's has not been made.
- ``make signoff`` and ``make signoff-standard`` were not run as single
  commands; their steps ran one by one in the same build folder, in the
  order that they give.
