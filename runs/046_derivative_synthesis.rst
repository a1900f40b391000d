Run 046: first synthesis and placement of the 128-path partition
================================================================

This run synthesized ``oam_group128`` (``make synth-oam_group128``), derived its
outline from the netlist, and placed it with the standard partition's scripts
(``make place-oam_group128``, ``make timing-oam_group128``). The RTL is
release 2.1's, folded into ``rtl/``, with ``PATHS`` = 128.

First synthesis
---------------

The synthesis at the slow corner, before scan, against the standard
partition's (release 2.0's build):

.. list-table::
   :header-rows: 1

   * - figure
     - ``oam_group``
     - ``oam_group128``
   * - cells
     - 35,911
     - 51,780
   * - flops
     - 7,698
     - 9,615
   * - clock gates (ICGx1 before the tree)
     - 174
     - 302
   * - cell area, SRAMs included
     - 5,953 um2
     - 7,911 um2

After the scan swap the floorplan holds 8,634.4 um2 of instances, the four
SRAMs included. At 52% that asks for 16,604 um2 of core, which the plan's
outline gives as 2,386 sites by 477 rows (128.84 by 128.79 um, 52.03%) on a
die of 131.004 by 130.95 um. The floorplan stacked the SRAMs from 49.41 um and
put the 122 control pins below them, up to 13.79 um. The spare step placed 100
groups (1,400 cells, 158.9 um2) and reported a start utilization of 52.5%
without them and 53.4% with them (the tap cells count as well).

Placed timing
-------------

Slow corner, placement parasitics, scan flops, clock gates, OCV, the grade and
30 ps of uncertainty, after the flow's repair::

    group            wns_ps       tns_ps    failing
    register          -22.0        -28.1          4
    input              -1.5         -4.4          7
    output            165.8          0.0          0

    u_group.u_status.alarm$_SDFF_PN0_/D (u_group.u_regs.request_addr[9]$_SDFFE_PN0P_/QN)   -22.0
    u_group.u_report.above_last[82]$_SDFFE_PN0P_/D (u_report.last_write_news)            -3.2

The worst path is the one that grows most with ``PATHS``. A write to a path's
status register decodes the offset from ``request_addr``, drives a clear
command to 128 rows through about 240 ps of fanout buffers, and the alarm flop
then takes the OR of every row's next pending bits (640 bits), all in the
cycle after the request is taken.

Fix
---

``oam_regs`` now decodes the row of a status write from the request port and
registers it, one flop a row, at the same edge as the request
(``status_clear_rows``). The clear reaches each row from its own flop, so the
OR over the rows no longer starts behind the offset decode and the fanout.
The command still lands in the cycle after the request is taken, so no cycle
at the ports or registers changes, and the 64-path bench passes unchanged
(``signoff run signoff/oam_group.toml --only lock,design,bench``: 15 of 15 runs).
The change adds 320 cells (0.6%), 128 of them flops.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - cells, synthesis
     - 51,780
     - 52,100
   * - flops
     - 9,615
     - 9,743
   * - start utilization without and with the spares
     - 52.5%, 53.4%
     - 52.9%, 53.8%
   * - register WNS, TNS, placed
     - -22.0 ps, -28.1 ps
     - +1.7 ps, 0
   * - input WNS, TNS, placed
     - -1.5 ps, -4.4 ps
     - -4.6 ps, -10.0 ps (6 endpoints)

The input misses are the report port's ``rpt_in_path`` into the incoming REI
rows and ``rst_n`` into the status rows, 350 ps into the cycle. Both are
fanout paths that the repair after the clock tree takes up (run 048). The
report sender's round-robin search loop, which missed by 3.2 ps before, has
positive slack in this placement, like every register path; the run does
not show why it moved. Placed timing is within 5% of the period, as
the plan asks before the clock tree.

Not run here: timing at the fast corner and in shift mode, which the full pass
covers (run 048).
