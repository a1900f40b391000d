MTN path OAM egress subsystem: interface
========================================

This document gives what is seen at the ports and registers of ``oam_egress``
and of its partition ``oam_group``. The functions behind them are described in
*MTN path OAM egress subsystem* (the plan), and the two documents together are
the specification.

The block is built in two sizes, which differ only in ``PATHS``, the number of
paths that each partition monitors. The standard part (top ``oam_egress``,
partition ``oam_group``) has ``PATHS`` = 64. The 128-path derivative (top
``oam_egress128``, partition ``oam_group128``) has ``PATHS`` = 128 and the same
ports. What this document says of ``oam_egress`` and ``oam_group`` holds for
both products, and *Paths per partition* gives each value that ``PATHS``
sets.

Cycle numbers count core clock cycles. "At the end of cycle
*c*" means at the rising edge of ``clk`` that ends cycle *c*, and an input
"in cycle *c*" is sampled at that edge.

Partition ports
---------------

Every port of ``oam_group`` is synchronous to ``clk``.

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - function
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - synchronous reset, active low
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     - scan shift enable, test mode; 0 in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8, 8
     - scan chains (``scan_out`` is 0 in the RTL; chains are stitched in the
       layout)
   * - ``rx_valid``, ``rx_path``, ``rx_data``
     - in
     - 1, 7, 528
     - ingress stream
   * - ``tx_valid``, ``tx_path``, ``tx_data``
     - out
     - 1, 7, 528
     - egress stream
   * - ``reg_req_valid``, ``reg_req_write``, ``reg_req_seq``
     - in
     - 1 each
     - register request strobe (one cycle), write, sequence number
   * - ``reg_req_addr``, ``reg_req_wdata``
     - in
     - 12, 32
     - byte offset in the partition, write data
   * - ``reg_rsp_valid``, ``reg_rsp_error``, ``reg_rsp_seq``
     - out
     - 1 each
     - response strobe (one cycle), error, the request's sequence number
   * - ``reg_rsp_rdata``
     - out
     - 32
     - read data (0 for a write and for an error)
   * - ``rpt_in_valid``, ``rpt_in_path``, ``rpt_in_rei``, ``rpt_in_rdi``
     - in
     - 1, 7, 4, 1
     - incoming report, accepted in every cycle
   * - ``rpt_out_valid``, ``rpt_out_path``, ``rpt_out_rei``, ``rpt_out_rdi``
     - out
     - 1, 7, 4, 1
     - outgoing report
   * - ``rpt_out_ready``
     - in
     - 1
     - the outgoing report is taken
   * - ``alarm``
     - out
     - 1
     - a pending change of any path is set (see *Alarm*)
   * - ``pm_tick``
     - in
     - 1
     - one-cycle PM tick

All outputs of the partition are registers. After a cycle with ``rst_n`` low,
every control output (``tx_valid``, ``reg_rsp_valid``, ``rpt_out_valid``,
``alarm``) is 0. The ``tx_path`` and ``tx_data`` outputs are not reset (see
the plan, *Words*). ``reg_rsp_rdata``, ``reg_rsp_error`` and ``reg_rsp_seq``
are 0 in every cycle in which ``reg_rsp_valid`` is 0. ``rpt_out_path``,
``rpt_out_rei`` and ``rpt_out_rdi`` are 0 in every cycle in which
``rpt_out_valid`` is 0.

Partition reset
~~~~~~~~~~~~~~~

In a cycle with ``rst_n`` low, the partition ignores ``rx_*``, ``reg_req_*``,
``rpt_in_*``, ``rpt_out_ready`` and ``pm_tick``, and at the end of the cycle
every control flop takes its reset value: the pipeline's valid flags, both
path valid arrays, every per-path flop, the configuration registers, the
counters held in flops and the register and report state. Words and requests
that were in flight are lost. The SRAMs keep their contents, which the path
valid flops hide. The first cycle with ``rst_n`` high can carry a word, a
request and a report. One cycle of ``rst_n`` low resets the partition
completely. The longer minimum at the top's pin covers the top's own stages.

While the carry leaves, only carry valid is cleared. The carry sync header and
fold fields keep their values, and a diagnostic read of the source state shows
them.

Stream timing
~~~~~~~~~~~~~

A word in cycle *n* (``rx_valid`` high) leaves in cycle *n+8*. The plan gives
the output word. The per-path effects of a word happen at fixed cycles.

.. list-table::
   :header-rows: 1

   * - effect of a word of path P received in cycle *n*
     - at the end of cycle
   * - sink, source and counter state of P updated; state and counter valid
       set; defect, pending, errored-second, outgoing report commands applied
     - *n+4*
   * - incoming REI of P consumed (only if the word's basic OAM block is
       rewritten, wherever it lands, or inserted), read during cycle *n+4*
     - *n+4*
   * - ``TAG_ERRORS`` incremented (tag ``PATHS`` or more)
     - *n+1*

A word's sink reads the defect state that the previous word of P left, and
its source reads the incoming report flops as they stand during cycle *n+4*.

Register bus
~~~~~~~~~~~~

The requester sends one request at a time and waits for its response before
the next. A request with ``reg_req_valid`` high in cycle *t* is answered by
one cycle of ``reg_rsp_valid`` with the same ``reg_rsp_seq``. A request is
unanswered until the cycle in which its response is on ``reg_rsp_*``, so a
new request may come in that cycle. A request that arrives while another is
still unanswered is ignored.

.. list-table::
   :header-rows: 1

   * - request
     - effect
     - response in cycle
   * - write to a flop register
     - applied at the end of cycle *t+1*
     - *t+2*
   * - read of a flop register
     - value during cycle *t+1*
     - *t+2*
   * - read of ``BIP_ERRORS`` or ``REI_COUNT``
     - taken in the first cycle *c* from *t+1* on whose stage-2 slot
       carries no counter update; the value after the updates of every word
       that was in stage 2 before cycle *c*
     - *c+3*, or *t+1025* with the error bit if no such *c* is found up to
       *t+1024*
   * - unmapped offset, or a per-path register of a path ``PATHS`` or more
     - none
     - *t+2*, with the error bit

A stage-2 slot carries a counter update when the word in stage 2 (received in
cycle *c-1*) is valid, has a tag below ``PATHS`` and holds a basic OAM block.
A write to a read-only register, the counters included, is ignored and
answered in cycle *t+2* without error. Bits [1:0] of the offset are ignored.
The source enable flops, ``SRC_INTERVAL`` and ``LOOAM_LIMIT`` act on words
whose stage 4 comes after the write has taken effect.

Partition registers
~~~~~~~~~~~~~~~~~~~

Offsets are bytes within the partition. *p* is the path number, below
``PATHS`` (see *Paths per partition*).

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - bits
   * - ``0x000``
     - ``GROUP_INFO``
     - RO
     - ``PATHS``
     - [7:0] ``PATHS``
   * - ``0x004``
     - ``SRC_INTERVAL``
     - RW
     - 256
     - [9:0] insertion period in words (0 acts as 1)
   * - ``0x008``
     - ``LOOAM_LIMIT``
     - RW
     - 768
     - [9:0] words without a basic OAM block that declare LOOAM; 0 turns
       LOOAM detection off (see *Loss of OAM limit*)
   * - ``0x00C``
     - ``TAG_ERRORS``
     - RO
     - 0
     - [31:0] valid words with a tag of ``PATHS`` or more, wrapping
   * - ``0x010``
     - ``DIAG_CTRL``
     - RW
     - 0
     - [6:0] path, [8] select (0 sink state, 1 source state), [16] busy
       (RO), [17] done (RO), [18] error (RO)
   * - ``0x014``
     - ``DIAG_DATA_LO``
     - RO
     - 0
     - [31:0] bits [31:0] of the state word
   * - ``0x018``
     - ``DIAG_DATA_HI``
     - RO
     - 0
     - [31:0] bits [63:32] of the state word
   * - ``0x01C``
     - ``ALARM_STATUS``
     - RO, RW
     - 0
     - [0] the ``alarm`` output (RO), [8] APS alarm enable (RW)
   * - ``0x400 + 4p``
     - ``PATH_STATUS``
     - RO, W1C
     - 0
     - [0] AIS, [1] LOOAM, [2] RDI, [3] CSF, [8:4] pending (AIS, LOOAM, RDI,
       CSF change, APS change; write 1 to clear), [12] current errored
       second, [13] current defect second, [14] last errored second, [15]
       last defect second
   * - ``0x600 + 4p``
     - ``PATH_CONFIG``
     - RW
     - 0
     - [0] source enable
   * - ``0x800 + 8p``
     - ``BIP_ERRORS``
     - RO
     - 0
     - [31:0] BIP error count, wrapping
   * - ``0x804 + 8p``
     - ``REI_COUNT``
     - RO
     - 0
     - [31:0] received REI count, wrapping
   * - ``0xC00 + 4p``
     - ``PATH_REPORT``
     - RO
     - 0
     - [3:0] outgoing REI, [4] outgoing RDI, [5] outgoing report pending,
       [11:8] incoming REI, [12] incoming RDI

Bits not named read as 0 and ignore writes.

Paths per partition
~~~~~~~~~~~~~~~~~~~

A partition's path numbers are 7 bits wide at its ports and in its
registers, so they can name paths 0 to 127 in both products. A partition
monitors the paths below ``PATHS`` and treats a higher number as out of range,
which happens only in the standard part. The derivative monitors every tag
that ``rx_path`` can carry, so it counts no tag errors, ignores no incoming
report and answers no per-path register with an error.

.. list-table::
   :header-rows: 1

   * - item
     - standard part (``oam_group``, ``oam_egress``)
     - derivative (``oam_group128``, ``oam_egress128``)
   * - ``PATHS``, and ``GROUP_INFO`` [7:0]
     - 64 (``0x40``)
     - 128 (``0x80``)
   * - monitored paths *p*
     - 0 to 63
     - 0 to 127
   * - ``PATH_STATUS`` (``0x400 + 4p``)
     - ``0x400`` to ``0x4FC``
     - ``0x400`` to ``0x5FC``
   * - ``PATH_CONFIG`` (``0x600 + 4p``)
     - ``0x600`` to ``0x6FC``
     - ``0x600`` to ``0x7FC``
   * - ``BIP_ERRORS`` (``0x800 + 8p``) and ``REI_COUNT`` (``0x804 + 8p``)
     - ``0x800`` to ``0x9FC``
     - ``0x800`` to ``0xBFC``
   * - ``PATH_REPORT`` (``0xC00 + 4p``)
     - ``0xC00`` to ``0xCFC``
     - ``0xC00`` to ``0xDFC``
   * - offsets of paths ``PATHS`` or more, answered with the error bit
     - ``0x500`` to ``0x5FC``, ``0x700`` to ``0x7FC``, ``0xA00`` to
       ``0xBFC`` and ``0xD00`` to ``0xDFC``
     - none
   * - ``DIAG_CTRL`` [6:0] values that start a read
     - 0 to 63 (64 to 127 end at once with error)
     - 0 to 127
   * - valid words with a tag of ``PATHS`` or more (passed through, counted in
       ``TAG_ERRORS``, their stage-2 slot left free for a diagnostic or counter
       read)
     - tags 64 to 127
     - none, and ``TAG_ERRORS`` stays 0
   * - ignored incoming reports (``rpt_in_path`` of ``PATHS`` or more)
     - paths 64 to 127
     - none
   * - ``rpt_out_path`` [6]
     - 0 in every cycle
     - bit 6 of the sent path
   * - round-robin wrap of the report sender
     - from path 63 to path 0
     - from path 127 to path 0
   * - path valid flops
     - 64 state valid and 64 counter valid
     - 128 state valid and 128 counter valid

``PATHS`` changes no cycle. Every latency and every cycle in this document
holds for both products.

Alarm
~~~~~

The partition's ``alarm`` output is a register. At the end of every cycle it
takes 1 if, after that edge, any path has one of its AIS, LOOAM, RDI or CSF
change bits (``PATH_STATUS`` [7:4]) set, or has its APS change bit
(``PATH_STATUS`` [8]) set while the APS alarm enable (``ALARM_STATUS`` [8]) is
1 during the cycle. Otherwise it takes 0. APS bytes change on every protection
switch, so by default an APS change sets its pending bit but does not raise the
alarm. The enable does not change ``PATH_STATUS``: an APS change still sets
bit [8], and a write of 1 still clears it. The enable is a configuration flop,
so a partition reset clears it.

In the table, a request is taken by partition *g* in cycle *t*, and a change
"shows" in the first cycle in which the output or a read returns the new value.
A read of ``ALARM_STATUS`` taken in cycle *u* returns ``alarm`` and the enable
as they are during cycle *u+1*. ``IRQ_STATUS`` bit *g* changes only if the
partition's ``alarm`` changes, and ``irq`` only if ``IRQ_STATUS & IRQ_MASK``
then changes between zero and not zero.

.. list-table::
   :header-rows: 1

   * - request in cycle *t*
     - enable or pending bit
     - ``alarm``
     - ``IRQ_STATUS`` bit *g*
     - ``irq``
   * - write of ``ALARM_STATUS`` [8]
     - end of *t+1*
     - *t+3*
     - *t+12*
     - the first cycle from *t+14* on with ``axi_phase`` 1
   * - write 1 to clear a ``PATH_STATUS`` pending bit
     - end of *t+1*
     - *t+2*
     - *t+11*
     - the first cycle from *t+13* on with ``axi_phase`` 1

``alarm`` changes only if the write changes the result above: an enable write
changes it while only APS change bits are pending, and a clear while the
cleared bit is the last one that counts. A pending set and a write 1 to clear
of the same bit at one edge leave the bit set (see *Commands that meet*), and
an APS change at the edge where an enable write takes effect counts with the
enable's old value for one cycle. A read of ``ALARM_STATUS`` taken in the
first cycle in which the partition may take a request after either write
(*t+2*) returns the new ``alarm``.

The AXI clock rises at the core edges that end the cycles with ``axi_phase``
0. At the end of every core cycle with ``axi_phase`` 1, a core flop takes
whether ``IRQ_STATUS & IRQ_MASK`` is not zero, and the AXI flop that drives
``irq`` takes that flop at the next AXI edge, one core cycle later. An
``IRQ_STATUS`` value that lasts only one cycle with ``axi_phase`` 0 therefore
never shows on ``irq``.

Software that needs release 1.1's alarm writes 1 to bit [8] of
``ALARM_STATUS`` in every partition after each core reset. A driver can tell
the releases apart by writing that bit and reading it back, because release
1.1 reads it as 0.

Loss of OAM limit
~~~~~~~~~~~~~~~~~

Each path counts its words without a basic OAM block, and a word's sink sets
the path's LOOAM state when the new count is equal to or greater than
``LOOAM_LIMIT`` (see the plan, *Defects*). A limit of 0 turns LOOAM detection
off for every path of the partition: a word whose stage 4 reads a limit of 0
leaves its path's LOOAM state at 0, so it clears a LOOAM state that is set
and never sets one. The limit acts only through words. A path that carries no
word keeps its LOOAM state, and with it SF, the RDI that it sends back and its
defect-second flag, until its next word or a partition reset. The count goes
on as with any other limit. A basic OAM block clears it, and every other word
increments it, saturating at 1,023. Every non-zero limit acts as in release
2.0, and the reset value stays 768. Bits [31:10] of a write are ignored, so a
write of 1,024 also sets the limit to 0.

A write of ``LOOAM_LIMIT`` in cycle *t* takes effect at the end of cycle
*t+1*. The first word of a path that the new limit acts on is the first one
whose stage 4 is in cycle *t+2* or later, which is a word received in cycle
*t-1* or later. A word whose stage 4 is in cycle *t+1* or earlier reads the
old limit. In the table, that first word of path P is received in cycle *n*,
and its results are applied at the end of cycle *n+4* as for every word. The
count *k* is P's count before the word.

.. list-table::
   :header-rows: 1

   * - write
     - LOOAM of P before the word
     - at the end of cycle *n+4*
   * - any value to 0
     - set
     - LOOAM clears (``PATH_STATUS`` [1] reads 0), whether or not the word
       holds a basic OAM block, and the LOOAM change bit (``PATH_STATUS``
       [5]) is set
   * - any value to 0
     - clear
     - LOOAM stays clear, and the word sets no LOOAM change bit
   * - 0 to *L* (1 to 1,023)
     - clear
     - a word without a basic OAM block sets LOOAM if min(*k* + 1, 1,023)
       is equal to or greater than *L*. A word with a basic OAM block clears
       the count and leaves LOOAM clear
   * - 0 to *L* (1 to 1,023)
     - set (P carried no word while the limit was 0)
     - a word without a basic OAM block leaves LOOAM set, as in release 2.0,
       and a word with a basic OAM block clears it

A path whose count has reached 1,022 or more declares LOOAM at its first word
without a basic OAM block that a non-zero limit acts on, whatever the limit.
A diagnostic read of a path's sink state shows the state's LOOAM bit (bit
[19]) as the path's last word left it.

A LOOAM state that clears acts as any other defect change. If AIS of the path
is 0, SF goes from 1 to 0, so the outgoing RDI of P is set to 0 and its report
pending bit is set at the end of cycle *n+4*, and the report sender then sends
RDI 0 for P. If ``alarm`` was 0 before, it rises in cycle *n+5* and
``IRQ_STATUS`` bit *g* in cycle *n+14*. ``irq``
rises in the first cycle from *n+16* on with ``axi_phase`` 1 if the mask bit
of *g* is set and no other partition's bit of ``IRQ_STATUS & IRQ_MASK`` was
set before.

A partition reset sets ``LOOAM_LIMIT`` back to 768 and clears the path valid
flops, so every path's count and LOOAM state start again at 0 with its first
word. A read of ``LOOAM_LIMIT`` taken in the first cycle with ``rst_n`` high
returns 768.

Release 2.0 has no such switch: there a limit of 0 declares LOOAM at every
word without a basic OAM block. The block has no release register, and no
register access alone tells release 2.0 from release 2.1, because the two
differ only in what words do at a limit of 0. Take the release from the
identification of the device that holds the block. Do not write 0 to find out:
on release 2.0 that declares LOOAM on nearly every path that carries words,
which sends RDI to every far end and raises ``alarm``.

Diagnostic reads
~~~~~~~~~~~~~~~~

A write to ``DIAG_CTRL`` in cycle *t* sets busy and clears done and error at
the end of cycle *t+1*, for the path and select written. A path of ``PATHS``
or more ends at once with error. From cycle *t+2* on, the first of these
events captures the state word into ``DIAG_DATA_LO`` and ``DIAG_DATA_HI``,
sets done and clears busy:

- stage 2 in cycle *c* holds no valid word with a tag below ``PATHS``: a read
  of the path enters the pipeline, and the state as it stands after every
  earlier word is captured at the end of cycle *c+2*;
- stage 4 in cycle *c* holds a word of the path: its new state is captured at
  the end of cycle *c*.

The first edge that captures ends the read, and a later capture changes
nothing. If nothing has been captured by the end of cycle *t+1025*, busy is
cleared and error is set at that edge, and the data registers keep their old
values. A capture at that same edge wins over the time-out. A read that enters
stage 2 after cycle *t+1023* would capture after the time-out, so it ends with
error. A diagnostic read and a counter read use separate resources and can
enter stage 2 in the same cycle. A write to ``DIAG_CTRL`` while busy starts a
new read and abandons the old one, and a capture of the old read at the edge
where the write takes effect (the end of cycle *t+1*) is dropped.

Reports
~~~~~~~

An incoming report in cycle *c* (``rpt_in_valid`` high) for path P below
``PATHS`` adds ``rpt_in_rei`` to the incoming REI of P with saturation at 8,
and sets the incoming RDI of P to ``rpt_in_rdi``, at the end of cycle *c*. A
report for a path of ``PATHS`` or more is ignored.

The report sender holds a report on ``rpt_out_*`` until ``rpt_out_ready`` is
high. At the end of every cycle in which the output is empty (``rpt_out_valid``
low) or is being taken (``rpt_out_valid`` and ``rpt_out_ready`` high), the
sender picks the first path with its report pending bit set, searching
upwards from the round-robin pointer and wrapping at ``PATHS``. It loads that
path's number, REI and RDI (their values during the cycle) into the output,
clears the path's REI and pending bit and moves the pointer to the path after
it. When no path is pending, the output becomes empty. The pointer is 0 after
reset.

Commands that meet
~~~~~~~~~~~~~~~~~~

Each outcome below is for one path and one clock edge.

.. list-table::
   :header-rows: 1

   * - commands at the same edge
     - outcome
   * - a word's outgoing REI increment and the sender's send and clear
     - the sent report carries the old REI; the new REI is the increment
       alone (saturated at 8), and the pending bit stays set if the
       increment is above zero or SF changed
   * - an incoming report and the consumption by an OAM block
     - the block carries the old REI and RDI; the new REI is the report's
       REI (saturated at 8) and the new RDI the report's RDI
   * - a pending set from the pipeline and a write 1 to clear of that bit
     - the bit is set
   * - an errored-second set and the PM tick
     - the last flag takes the old current flag; the current flag is set
   * - a defect raised and the PM tick
     - the last defect-second flag takes the old current flag; the current
       flag is set
   * - an SRAM read and write on one address
     - the read returns the old word; forwarding supplies the new one, so the
       old word never reaches an output
   * - a counter read and an OAM update of the same counter
     - the read returns the counter after every update of a word that entered
       stage 2 before the read

Top ports
---------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - clock
     - function
   * - ``clk``
     - in
     - 1
     -
     - core clock, southwest corner
   * - ``rst_core_n``, ``rst_axi_n``
     - in
     - 1, 1
     - asynchronous
     - resets, active low
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - in, in, in, out
     - 1, 1, 8, 8
     - ``clk``
     - scan; eight chains, each through chain *i* of every partition from
       west to east and then the top's own segment *i* on the way back west
   * - ``rxG_valid``, ``rxG_path``, ``rxG_data``
     - in
     - 1, 7, 528
     - ``clk``
     - ingress stream of group G (0 to 7), straight to partition G
   * - ``txG_valid``, ``txG_path``, ``txG_data``
     - out
     - 1, 7, 528
     - ``clk``
     - egress stream of group G, straight from partition G
   * - ``s_axi_*``
     - both
     - AXI4-Lite
     - AXI
     - register slave, 16-bit address, 32-bit data
   * - ``irq``
     - out
     - 1
     - AXI
     - interrupt, active high
   * - ``axi_phase``
     - out
     - 1
     - ``clk``
     - 1 in each core cycle that begins with a rising edge of the AXI clock
   * - ``rpt_in_valid``, ``rpt_in_ready``
     - in, out
     - 1, 1
     - ``clk``
     - incoming report handshake; ready is 1 in every cycle outside a core
       reset
   * - ``rpt_in_path``, ``rpt_in_rei``, ``rpt_in_rdi``
     - in
     - 10, 4, 1
     - ``clk``
     - group in [9:7], path in [6:0], REI, RDI
   * - ``rpt_out_valid``, ``rpt_out_ready``
     - out, in
     - 1, 1
     - ``clk``
     - outgoing report handshake
   * - ``rpt_out_path``, ``rpt_out_rei``, ``rpt_out_rdi``
     - out
     - 10, 4, 1
     - ``clk``
     - group in [9:7], path in [6:0], REI, RDI

The AXI signal set is ``awvalid``, ``awready``, ``awaddr[15:0]``,
``awprot[2:0]``, ``wvalid``, ``wready``, ``wdata[31:0]``, ``wstrb[3:0]``,
``bvalid``, ``bready``, ``bresp[1:0]``, ``arvalid``, ``arready``,
``araddr[15:0]``, ``arprot[2:0]``, ``rvalid``, ``rready``, ``rdata[31:0]`` and
``rresp[1:0]``, each with the prefix ``s_axi_``. The AXI ports are timed
against the AXI clock, and each rising edge of the AXI clock starts a core
cycle in which ``axi_phase`` is 1.

AXI slave
~~~~~~~~~

The slave serves one transaction at a time. While it is idle and neither reset
is asserted, it offers the write channels and the read channel in turn, one
AXI cycle each: in a write turn ``awready`` and ``wready`` are high and
``arready`` is low, and in a read turn the reverse. The turns alternate in
every idle AXI cycle, so a waiting request is taken within two AXI cycles and
a write and a read never meet. No ready output depends on a valid input of the
same cycle.

The address and the data of a write are taken at their own handshakes, in
either order, at one AXI edge or at different ones. Once one of them has been
taken, its ready output stays low, the other stays high, and the slave keeps
the write turn until the write is complete. The write is accepted at the
handshake that completes it, and a read at an AXI edge where ``arready`` and
``arvalid`` are high. After an accept all three ready outputs are low until the
response has been taken (``bvalid`` with ``bready``, or ``rvalid`` with
``rready``). ``awprot``, ``arprot`` and ``wstrb`` are ignored, and every write
writes all 32 bits. A response is held until it is taken.

The ready outputs are low at every AXI edge that ends a cycle in which either
reset is asserted inside the block, from cycle *a+2* of a reset that falls in
cycle *a* (see *Top timing*). A half of a write that was taken before a core
reset is kept, and the write is carried out once its other half has been taken
after the reset. An AXI reset drops it.

.. list-table::
   :header-rows: 1

   * - outcome
     - response
   * - a top register, or a partition that answers without error
     - OKAY, with the read data
   * - an unmapped address, or a partition that answers with error
     - SLVERR, read data 0
   * - a core reset while the transaction is outstanding
     - SLVERR, read data 0, as soon as the reset is seen; a write may or may
       not have taken effect

The latency of an access is counted at the port, from the AXI edge that
accepts the request to the first AXI edge at which ``bvalid`` or ``rvalid`` is
high. Both are AXI rising edges, so the latency is always an even number of
core cycles. It is not fixed by this specification, but it is never more than
64 core cycles (32 AXI cycles) to a top register or a partition's flop
register. A counter or diagnostic read adds the partition's own wait.

Top registers
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - bits
   * - ``0x0000``
     - ``BLOCK_ID``
     - RO
     - ``0x4F414D01``
     - [31:0] identifier
   * - ``0x0004``
     - ``IRQ_STATUS``
     - RO
     - 0
     - [7:0] alarm of each partition
   * - ``0x0008``
     - ``IRQ_MASK``
     - RW
     - 0
     - [7:0] partitions whose alarm drives ``irq``
   * - ``0x000C``
     - ``PM_PERIOD``
     - RW
     - 999,999,999
     - [29:0] core cycles between ticks, less one
   * - ``0x0010``
     - ``PM_TICKS``
     - RO
     - 0
     - [31:0] ticks sent since the core reset, wrapping
   * - ``0x8000 + 0x1000 g + offset``
     - partition *g*
     -
     -
     - the partition registers of group *g* (0 to 7) at that offset

Every other address below ``0x8000`` is unmapped. Bits [1:0] of the address
are ignored, and a write to a read-only register is ignored and answered
OKAY. ``irq`` is 1 while
``IRQ_STATUS & IRQ_MASK`` is not 0, from an AXI-domain flop. The top
registers live in the core domain, and a core reset returns them to their
reset values.

PM tick
~~~~~~~

The tick counter counts core cycles from 0 to ``PM_PERIOD`` and then starts
again from 0. In the cycle in which it returns to 0 it sends one tick, which
reaches partition 0 in the next cycle and partition *g* *g* cycles after
partition 0. A write to ``PM_PERIOD`` restarts the count from 0 without a
tick. A core reset restarts it too.

Top timing
~~~~~~~~~~

The spine runs along the partition row and moves every signal by one
partition per cycle. Requests, incoming reports, the tick and the core reset
travel east together, so partition *g* sees each of them *g* cycles after
partition 0, in the order in which they left the west block. Responses,
outgoing reports and alarms travel west. In the table, a reset pin "changes in
cycle *a*" when its value sampled at the end of cycle *a* is the new one.

.. list-table::
   :header-rows: 1

   * - event
     - seen at partition *g*
   * - ``rst_core_n`` falls or rises in cycle *a*
     - ``rst_n`` takes the new value in cycle *a+5+g*, so stream *g* drops
       words from cycle *a+5+g* and accepts them again from cycle *r+5+g* for
       a rise in cycle *r*
   * - an incoming report taken on the report port in cycle *c*
     - on the partition's ``rpt_in_*`` in cycle *c+2+g*
   * - a tick sent in cycle *x*
     - on the partition's ``pm_tick`` in cycle *x+1+g*
   * - the partition's ``alarm`` changes in cycle *c*
     - ``IRQ_STATUS`` bit *g* changes in cycle *c+9*, the same for every
       partition

A register request reaches partition *g* *g* cycles later than partition 0,
and its response takes *g* + 2 cycles from the partition's ``reg_rsp_*`` to
the bridge, so an access to partition 7 takes 14 core cycles longer than one
to partition 0. Only one request is outstanding at a time, so requests and
responses never pass each other on the spine.

``rpt_in_ready`` follows the core reset inside the block, so it is low from
cycle *a+3* of a core reset that falls in cycle *a*. ``rpt_out_valid`` is low
from cycle *a+3* too, and a report that it held is lost. A report taken in the
last cycle before that reaches partition *g* in cycle *a+4+g*, before its
``rst_n`` falls, and one taken in the first cycle with ``rpt_in_ready`` high
again reaches it in the first cycle in which its own ``rst_n`` is high.

The AXI ready outputs are low at every AXI edge that ends a cycle from *a+2* on
of a reset that falls in cycle *a*, for either reset, so no request is accepted
from that edge until the reset has ended. The logic behind the slave enters
reset in cycle *a+3*, a cycle later. A pin change that the pin's two
synchronizers take in different cycles, as they can for a change inside a
sampling window, moves one of the two by a cycle: the ready outputs are then
low from *a+3*, or the logic enters reset in *a+4*. Either way no request is
accepted at an AXI edge at which the logic behind the slave is in reset. A core
reset ends a request that is still outstanding when the logic enters reset with
SLVERR. The ready outputs can fall a core cycle and a half ahead of the AXI
edge that samples them, and every other change of an AXI output comes two core
cycles or more ahead of it.

After a release, the ready outputs rise (and after an AXI reset the valid
outputs and ``irq`` are freed) through two forcing flops that follow the reset
copies that the logic uses, which show a pin change of cycle *r* from cycle
*r+3* on. A divider hold is a run of cycles in which both copies are asserted.
The cycle after a hold is the extra held cycle, in which the divider stays at 0
and ``axi_phase`` is 0. The forcing flops load at the end of every cycle of a
hold and at the end of every other cycle in which ``axi_phase`` is 0, except
the extra held cycle. A release in cycle *r* therefore reaches the outputs in
cycle *r+4* or *r+5*, one AXI cycle after the reset copy. The AXI reset's
release reaches them through its stretched copy (see the plan, *Resets*). For
an AXI reset that falls in cycle *a*, the valid outputs and ``irq`` are low
from cycle *a+4* or *a+5*.

Top reports
~~~~~~~~~~~

The report port's 10-bit path is the group number *g* in bits [9:7] and the
partition's path in bits [6:0], which is 128 *g* + *p* in both products. An
incoming report taken on the report port is steered by ``rpt_in_path[9:7]`` to
partition *g*, which receives ``rpt_in_path[6:0]`` unchanged on its own
``rpt_in_path`` a fixed number of cycles later. Reports taken in order reach
their partitions in order. A report whose path is ``PATHS`` or more is taken
and steered like any other, and its partition ignores it. Outgoing reports from
the eight partitions are merged in round-robin order over the partitions whose
report has reached the west block. Each partition can have at most two reports
on the way there, so under a backlog in every partition the shares are not
equal. Each leaves with the group number in ``rpt_out_path[9:7]`` and the
partition's ``rpt_out_path`` in [6:0], so bit 6 follows the partition (see
*Paths per partition*). No report is lost, duplicated or reordered within a
partition. ``rpt_out_valid`` holds a report until ``rpt_out_ready`` is high.