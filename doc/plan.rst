MTN path OAM egress subsystem
=============================

The egress subsystem monitors and regenerates the MTN path OAM of the eight
400G groups that leave a 3.2 Tb/s metro transport switch. Each group has one
partition, ``oam_group``, which is hardened once and placed eight times as
``u_group0`` to ``u_group7``. The top level, ``oam_egress``, holds the logic
that the groups share: the AXI4-Lite slave, the register bridge and spine,
alarm and interrupt aggregation, the one-second PM tick, the report port to
the ingress instance, the clock divider and the reset synchronizers.

The block formats and defect definitions follow ITU-T G.8312, *Interfaces for
metro transport networks*, clauses 8.2 to 8.4 and 9.3, and ITU-T G.8321,
*Characteristics of metro transport network equipment functional blocks*, clause 6. This document
fixes every choice that those leave open. The ports and registers are given in
the interface specification (*MTN path OAM egress subsystem: interface*), and
you need both documents to verify the design.

The sizing parameter ``PATHS`` is the number of paths that one partition
monitors, within the accepted range of 64 to 128. It is 64, the value that
brings ``oam_group`` nearest its planned 25,000 cells at the first synthesis
(see `Sizes and margins`_).

Streams and blocks
------------------

Words
~~~~~

Each partition takes one time-sliced stream with no back-pressure. In every
cycle it can receive one 528-bit word (``rx_data``) that carries eight 66b
blocks of one path, the path tag (``rx_path``) and a valid bit (``rx_valid``).
Words of the same path can follow each other in consecutive cycles.

Lane ``k`` (0 to 7) of a word is ``data[66*k+65 : 66*k]``. Lane 0 is first in
transmission order. In a lane, bits [1:0] are the sync header (``2'b01`` for a
data block and ``2'b10`` for a control block) and bits [65:2] are the 64-bit
payload. Payload byte ``j`` (B0 to B7) is payload bits ``[8*j+7 : 8*j]``, and
B0 of a control block is its block type.

Every valid word leaves on ``tx_*`` exactly 8 cycles after it arrived, with
the same path tag. A word with ``rx_valid`` low produces a cycle with
``tx_valid`` low 8 cycles later. While ``tx_valid`` is low, ``tx_path`` and
``tx_data`` keep the values of the last word that was sent. Before the first
word after power-up they are unspecified.

A word whose tag is ``PATHS`` or more is passed through unchanged, is not
monitored, touches no per-path state and increments the ``TAG_ERRORS``
counter.

Block classes
~~~~~~~~~~~~~

The classifier decodes each lane into one of the classes below. A lane that
matches none of them is an ordinary block.

.. list-table::
   :header-rows: 1

   * - class
     - sync header
     - payload
   * - idle
     - ``10``
     - B0 = ``0x1E``, B1 to B7 = 0 (eight idle control characters)
   * - local fault (LF)
     - ``10``
     - exactly ``64'h0000_0000_0100_004B`` (type ``0x4B``, D3 = ``0x01``, O code 0)
   * - path OAM
     - ``10``
     - B0 = ``0x4B``, payload bits [35:32] (the O code) = ``0xC``, B1 bits [7:6] = 0

The OAM type of a path OAM block is B1 bits [5:0]:

.. list-table::
   :header-rows: 1

   * - OAM type
     - block
     - fields
   * - ``0x01``
     - basic OAM
     - B2 bit 7 is RDI, B2 bits [3:0] are REI, B3 is BIP8
   * - ``0x02``
     - APS
     - B2 and B3 are the APS information (16 bits, B2 the upper byte)
   * - ``0x03``
     - client signal (CS)
     - B2 bits [1:0] are the CS type (0 none, 1 CS_LF, 2 CS_RF, 3 CS_LPI)
   * - other
     - not decoded
     - passed unchanged

Only the first basic OAM block of a word (the one in the lowest lane) is
processed as a basic OAM block. A later basic OAM block in the same word, and
every path OAM block of another type but the first APS and the first CS block,
is treated as an ordinary block. Note that a far end that keeps to G.8312 never
sends two basic OAM blocks in one word.

The inserted basic OAM block has sync header ``10``, B0 = ``0x4B``,
B1 = ``0x01``, B2 = {RDI, 3'b000, REI}, B3 = BIP8, O code ``0xC`` and all other
payload bits 0. A rewritten block keeps every bit of the received block except
B2 and B3, which are replaced in the same way.

BIP8
~~~~

The fold of a block is the 8-bit even parity of the block: the exclusive OR
of its eight payload bytes, with sync header bits 1 and 0 added into fold bits
1 and 0. The BIP8 carried in basic OAM block *n* of a path is the exclusive OR
of the folds of every block of that path between basic OAM block *n-1* and
block *n*, in stream order, not counting basic OAM blocks. A later basic OAM
block of a word counts as an ordinary block. This holds for the received
stream, which the sink checks, and for the transmitted stream, which the source
generates.

Partition pipeline
------------------

A word that is on ``rx_*`` in cycle *n* moves through eight registered stages
and is on ``tx_*`` in cycle *n+8*. Stage *k* of that word works in cycle
*n+k-1* and registers its results at the clock edge that ends the cycle. The
latency never varies with content, mode of the path or state.

.. list-table::
   :header-rows: 1

   * - stage
     - cycle
     - work
   * - 1
     - *n*
     - ``rx_valid``, ``rx_path`` and ``rx_data`` registered at the pins
   * - 2
     - *n+1*
     - classification of each lane, BIP8 fold of each lane, read addresses
       issued to the sink state, source state and sink counter SRAMs
   * - 3
     - *n+2*
     - SRAM data taken, forwarding of distances 2 and 3, zeros for a path
       whose valid flop is clear, prefix parities, carry SRAM read issued
   * - 4
     - *n+3*
     - sink and source loops with the distance-1 forward, defect
       integration, APS filter, counter add, insert and delete decision
   * - 5
     - *n+4*
     - write-back of sink state, source state and counters at the edge that
       ends this cycle, commands to the per-path flops, report flops read and
       consumed, fresh OAM block built, new carry chosen
   * - 6, 7
     - *n+5*, *n+6*
     - insert and delete shifter; the carry SRAM write at the end of *n+5*
   * - 8
     - *n+7*
     - output registers, so the word is on ``tx_*`` in cycle *n+8*

Forwarding
~~~~~~~~~~

A word of path P at stage 4 always sees the state that the previous word of P
left, however close the two words are. The SRAM read for word B is sampled at
the end of B's stage 2 and the write of an earlier word A lands at the end of
A's stage 5, so the SRAM itself serves distances of four cycles or more. When
the read and the write meet on one address at one edge (distance 3), the SRAM
returns the old word, and the forwarding hides it.

.. list-table::
   :header-rows: 1

   * - distance from A to B
     - where B takes A's result
   * - 1
     - inside the stage-4 loop, from the stage-4 result register
   * - 2
     - in stage 3, from the stage-4 result register
   * - 3
     - in stage 3, from the write-back history register
   * - 4 or more
     - from the SRAM

The nearest earlier word of the same path wins. The carry SRAM is read at the
end of stage 3 and written at the end of stage 6, one stage later than the
other SRAMs, and its distances 1 to 3 are forwarded from the stage-5 carry
register and one history register in the same way. The sink counter SRAM
takes part only for words with a basic OAM block and for register reads of the
counters (see `Counter reads`_), and forwarding compares only those.

Path valid flops
~~~~~~~~~~~~~~~~

Two ``PATHS``-bit flop arrays tell whether a path's SRAM words have been
written since the last core reset. The state valid flop of a path is set at
the write-back of every monitored word of that path, and covers the sink
state, source state and carry SRAMs. The counter valid flop is set only at a
write-back to the sink counter SRAM. Reset clears both. Stage 3 substitutes
zeros for the SRAM data of a path whose flop is clear, so state and counters
start from zero after power-up and after every core reset, whatever the SRAMs
hold.

Sink
----

The sink runs for every valid word whose tag is below ``PATHS``. Its state
sits in the sink state SRAM, one 64-bit word per path.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - [7:0]
     - received BIP8 accumulator
   * - [8]
     - synced: a basic OAM block has been received
   * - [18:9]
     - loss-of-OAM word count, saturating at 1,023
   * - [19]
     - loss-of-OAM state
   * - [21:20], [22]
     - AIS integration count, AIS state
   * - [24:23], [25]
     - RDI integration count, RDI state
   * - [27:26], [28]
     - CSF integration count, CSF state
   * - [44:29]
     - APS candidate value
   * - [46:45]
     - APS repeat count
   * - [62:47]
     - accepted APS value
   * - [63]
     - 0

BIP check
~~~~~~~~~

For a word with a basic OAM block in lane *k*, the computed BIP8 is the
accumulator XOR the folds of lanes 0 to *k-1*. The BIP error count of the
block is the number of bits that differ between the computed and the received
BIP8 (0 to 8), and is 0 when synced was clear. The accumulator becomes the XOR
of the folds of lanes *k+1* to 7, and synced is set. For a word without a
basic OAM block, the folds of all eight lanes are added into the accumulator.

Defects
~~~~~~~

AIS, RDI and CSF are each integrated by the same rule. Each has a state and a
count. When an observation equals the state, the count returns to 0.
Otherwise the count increments, and when it reaches 3 the state takes the
observed value and the count returns to 0. So three consecutive observations
that differ from the state change it.

.. list-table::
   :header-rows: 1

   * - defect
     - one observation
     - observed value
   * - AIS
     - every word of the path
     - 1 if any lane of the word is an LF block
   * - RDI
     - every basic OAM block
     - its RDI bit
   * - CSF
     - every CS block (the first of its word)
     - 1 if its CS type is CS_LF or CS_RF

Loss of OAM (LOOAM) counts words. A word with a basic OAM block clears the
count and the LOOAM state. Any other word increments the count (saturating at
1,023), and the state is set when the new count is equal to or greater than
``LOOAM_LIMIT``. From release 2.1 a limit of 0 turns LOOAM off: a word whose
stage 4 reads a limit of 0 clears the state and never sets it, and the count
goes on, so that a later non-zero limit acts on it. The interface
specification gives the cycles at a change of the limit.

Signal fail (SF) of a path is AIS or LOOAM. SF is the RDI value that the sink
sends back to the far end through the ingress instance.

APS filter
~~~~~~~~~~

For the first APS block of a word, with value *v*: when *v* equals the
candidate, the repeat count increments, saturating at 3. Otherwise the
candidate becomes *v* and the count 1. When the new count is 3 and *v*
differs from the accepted value, the accepted value becomes *v* and the APS
change flag of the path is set.

Counters
~~~~~~~~

The sink counter SRAM holds two wrapping 32-bit counters per path: the BIP
error count in bits [31:0] and the REI count in bits [63:32]. They change only
for a word with a basic OAM block: the block's BIP error count and its REI
field (0 to 15, as received) are added. The least spacing of basic OAM blocks
on one path is 16 words, as G.8312 sends one basic OAM block for many
thousands of blocks. A stream that keeps to it leaves most cycles free on the
counter SRAM even at one word per cycle, and register reads of the counters
use those cycles.

Results of the sink
~~~~~~~~~~~~~~~~~~~

At the write-back edge (the end of stage 5) the sink applies these commands to
the per-path flops of its path:

- the four defect bits (AIS, LOOAM, RDI, CSF) take their new values, and each
  bit that changed sets its pending bit;
- the APS change flag sets the APS pending bit;
- a BIP error count above zero sets the current errored-second flag and is
  added to the outgoing REI of the path;
- a change of SF sets the outgoing RDI of the path to the new SF;
- either of the last two sets the outgoing report pending bit.

Source
------

The source runs for every valid word whose tag is below ``PATHS``. Its state
sits in the source state SRAM.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - [7:0]
     - output BIP8 accumulator
   * - [17:8]
     - interval count: words since the last word that left with a basic OAM
       block, saturating at 1,023
   * - [18]
     - carry valid
   * - [20:19]
     - carry sync header
   * - [28:21]
     - carry fold
   * - [63:29]
     - 0

The carry SRAM holds the 64-bit payload of the carried block.

Each path has a source enable flop (``PATH_CONFIG``). With the source
disabled, the path's words leave as they came, except that a pending carry
still leaves at the next idle. With the source enabled, the source owns the
path's basic OAM blocks. A received basic OAM block is rewritten in place with
fresh BIP8, REI and RDI. A basic OAM block is inserted in the
``SRC_INTERVAL``-th word after the last word with one.

Word cases
~~~~~~~~~~

Let L0 to L7 be the lanes of the word, C the carried block, *j* the lowest
idle lane and *k* the lane of the basic OAM block, if any. The first case that
applies decides the output word.

.. list-table::
   :header-rows: 1

   * - case
     - condition
     - output lanes 0 to 7
     - carry after
   * - delete
     - carry valid, the word has an idle
     - C, L0 .. L(j-1), L(j+1) .. L7
     - empty
   * - shift
     - carry valid, no idle
     - C, L0 .. L6
     - L7
   * - replace
     - source enabled, insertion due, the word has an idle
     - L0 .. L(j-1), new block, L(j+1) .. L7
     - empty
   * - insert
     - source enabled, insertion due, no idle
     - new block, L0 .. L6
     - L7
   * - pass
     - otherwise
     - L0 .. L7
     - empty

While the carry is full, every word of the path leaves one block behind it,
so the blocks keep their order until an idle is deleted. An insertion is due
when the word has no basic OAM block and the interval count plus one is equal
to or greater than ``SRC_INTERVAL``. An insertion that falls due while the
carry is full waits for a later word of the path.

In the delete, shift and pass cases a received basic OAM block is rewritten
where it lands when the source is enabled: output lane *k+1* in the delete
case when *k < j* and in the shift case when *k < 7*, output lane *k* in the
other cases, and the carry in the shift case when *k = 7*.

The BIP8 of a rewritten or inserted block is the output accumulator XOR the
folds of the output lanes ahead of it, and for a block that lands in the carry,
of all eight output lanes. The accumulator then becomes the XOR of the folds of
the output lanes after it, which is 0 for a block in the carry. A word without
a basic OAM block adds the folds of all its output lanes. The carried block
counts in the word that it leaves in, with the stored carry fold, which is 0
for the word's processed basic OAM block. A deleted idle never counts. For a
stream that keeps to the least spacing of basic OAM blocks, this keeps the
transmitted stream true to the BIP8 rule above. The accumulator, interval count
and carry are updated in the same way with the source disabled, except that
nothing is rewritten or inserted, so that enabling the source later sends
correct BIP8 from the first interval on.

The interval count returns to 0 for a word with a basic OAM block (received,
wherever it lands, or inserted) and otherwise increments. The source enable
flop, ``SRC_INTERVAL`` and ``LOOAM_LIMIT`` are read as they stand in the
word's stage-4 cycle (*n+3*).

REI and RDI in the new block
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The REI and RDI fields come from the incoming report flops of the path, which
the ingress instance fills through the report port. The word whose basic OAM
block is rewritten, wherever it lands, or inserted reads them in stage 5 and clears the incoming
REI at the end of that cycle. The incoming RDI is a level. It stays as it is
until a later report changes it, so every block carries RDI for as long as the
remote defect lasts.

Per-path flops
--------------

The per-path flop arrays have several writers: the pipeline, the report port,
the register bus and the PM tick. Each writer sends a set, clear or increment
command, and each array computes its next value from its own current value in
one cycle. No array is ever written back from a copy taken earlier in the
pipeline. The outcome where two commands meet on one path in one cycle is
given in the interface specification.

.. list-table::
   :header-rows: 1

   * - array
     - bits per path
     - writers
   * - defects
     - AIS, LOOAM, RDI, CSF
     - pipeline
   * - pending
     - one per defect change, APS change
     - pipeline (set), register bus (write 1 to clear)
   * - one-second flags
     - current and last errored second, current and last defect second
     - pipeline (set), PM tick (roll)
   * - outgoing report
     - REI (0 to 8), RDI, report pending
     - pipeline (increment, set), report sender (send and clear)
   * - incoming report
     - REI (0 to 8), RDI
     - report port (increment, set), pipeline (consume)
   * - source enable
     - 1
     - register bus
   * - state valid, counter valid
     - 1 each
     - pipeline (set), reset

The current defect-second flag is set at every edge after which any defect
bit of the path is 1. The PM tick moves each path's current flags into its last
flags and clears the current ones, all in one cycle.

The partition's ``alarm`` output is a register that holds the OR of the AIS,
LOOAM, RDI and CSF change bits of every path, and of each APS change bit while
the APS alarm enable is 1, as they stand after each edge, so it rises in the
cycle in which such a bit is first seen set.

Reports
-------

Outgoing reports coalesce per path. REI is added with saturation at 8, RDI is
the last SF value, and the report pending bit marks a path with news. A report
is pending after any BIP error and after every change of SF, so the far end
hears of every change of SF that still stands when the path's report is picked,
including those caused by loss of OAM. The report sender picks the pending
paths in round-robin order, offers one report at a time on ``rpt_out_*`` and,
when it picks a path, clears its REI and pending bit. Incoming reports go
straight into the incoming report flops, which never refuse one.

Register reads and diagnosis
----------------------------

Counter reads
~~~~~~~~~~~~~

A register read of a counter waits in the partition for a cycle in which
stage 2 has no counter update. It then enters the pipeline like a word with a
basic OAM block, reads the counter SRAM, goes through the same forwarding and
returns the counter as it stands after every earlier update. A read that
finds no free cycle within 1,024 cycles ends with an error. A stream that
keeps to the least spacing never causes that.

State diagnosis
~~~~~~~~~~~~~~~

The sink and source state of one path can be read for diagnosis through
``DIAG_CTRL``. The read takes a cycle in which stage 2 holds no monitored word,
or copies the stage-4 result of the next word of that path, whichever comes
first, and reports an error after 1,024 cycles without either. The carry SRAM
is not readable, because the source state already shows whether a carry is
held.

PM tick
-------

The top counts core cycles and sends a tick to every partition once every
``PM_PERIOD`` + 1 cycles. The default period gives a tick every 1,000,000,000
cycles, one second at 1.0 GHz. A test can program a shorter one.

Clocks, modes and resets
------------------------

.. list-table::
   :header-rows: 1

   * - SDC clock
     - source
     - period
     - mode
   * - ``clk_core``
     - port ``clk``
     - 1.0 ns
     - ``func``
   * - ``clk_axi``
     - divide-by-2 register at the top, behind the ``clock_mux`` wrapper
     - 2.0 ns
     - ``func``
   * - ``clk_shift``
     - port ``clk``
     - 10.0 ns
     - ``shift``

There are two modes. In ``func``, ``test_mode`` and ``scan_en`` are 0. In
``shift``, both are 1, the clock mux selects ``clk`` for the AXI domain, and
every flop of the subsystem shifts on one clock. The divider flop is itself
scanned. The second stages of the two edge copies of the reset pins are the
only negative-edge flops (SDFLx1). Each follows its own first stage in a chain
and takes that flop's new value half a cycle later, so it adds no shift cycle.
The AXI and core domains are synchronous, so their crossings are
timed paths with no synchronizers. Every signal that passes between them is
held stable for at least two core cycles, so the crossing works at either
phase of the divider.

The divider toggles at every core edge. A divider hold is a run of core cycles
in which both synchronized resets are asserted. The divider is 0 at the end of
every cycle of the hold and of one extra held cycle after it, so a reset of
one domain alone never stops or shifts the AXI clock. The first AXI rising
edge after a hold therefore ends the second cycle after it, at least two core
cycles after every edge of the hold, which the forcing of the AXI outputs
needs (see `Resets`_). The ``axi_phase`` output is 1 in every core cycle that
begins with a rising edge of the AXI clock, and 0 in the others. It is
registered on ``clk``, so it is 0 in the extra held cycle and in every cycle
of a hold but the first. A host on the AXI port can use it to align its own
500 MHz clock to the block's.

Resets
~~~~~~

``rst_core_n`` and ``rst_axi_n`` are asynchronous at the pins. Each is brought
onto ``clk`` by a two-flop synchronizer, because ``clk`` runs while the AXI
clock may be held. From there, every reset is applied synchronously, because
no ASAP7 scan flop has an asynchronous reset. The core reset reaches the
partitions as ``rst_n``, registered in every slice of the spine, so
partition *g* takes it *g* cycles after partition 0. The AXI flops take their
reset from the core-domain copy of ``rst_axi_n``, stretched so that they see
two AXI edges in reset even when the divider restarts one cycle after that
copy's release. For a rise of ``rst_axi_n`` in cycle *r* (sampled high at the
end of *r*), the stretched AXI reset is released in the first cycle from *r+7*
on that follows a cycle with ``axi_phase`` 1 (*r+7* or *r+8*), also after a
divider hold. Every clock gate's enable includes the reset, so that a
synchronous reset reaches gated flops.

A reset of one domain leaves the other running. While a domain is in reset,
every port whose logic sits in that domain refuses transfers. During a core
reset the streams drop ``rx*`` words and hold ``tx*_valid`` low, and the
report port holds ``rpt_in_ready`` and ``rpt_out_valid`` low. The AXI slave
holds its ready outputs low while either reset is asserted, because the
registers behind it live in both domains. A two-flop copy is asserted from the
second cycle after the pin is first sampled low, and that cycle can end with an
AXI edge, so a flop that follows the copy would change too late for a path of
two core cycles to the pins. Each pin therefore has a second synchronizer
(``edge_sync``), which samples the pin at the same edges and whose second
stage loads at the falling edge of every cycle with ``crossing_enable``. At
each AXI edge it holds the value that the two-flop copy has in the cycle that
the edge ends, and the ready outputs and the accept logic take the AND of both
pins' copies. Its changes come a core cycle and a half or more ahead of the
next AXI edge, so its paths to the AXI pins and flops get a multicycle path of
that length, whose premise an assertion checks in every bench run.

The logic takes each reset from one more flop after the two-flop copy, so it
enters reset a cycle after the edge copy forces the ready outputs. The two
first stages of a pin sample it on their own and can take a change a cycle
apart, for a change inside a sampling window or between the arrival times at
the two flops. The extra flop covers that cycle, so the ready outputs are low
at every AXI edge at which the logic behind the slave is in reset, whichever
stage takes the change first. On a release the ready outputs follow the logic's
copy through the forcing flops, so they rise only after the logic has left
reset.

The release of the ready outputs, and the forcing of the valid outputs and
``irq`` by the stretched AXI reset, go through two forcing flops. They load at
the end of every cycle of a divider hold and at every AXI rising edge, and at
no other edge. They do not load at the end of the extra held cycle. Every
change therefore comes two core cycles or more ahead of the next AXI edge, and
their paths to the AXI pins take a whole AXI period. The accept logic reads a
copy taken at the AXI falling edge, which is the value that the host saw. A
core reset alone leaves the valid outputs free, so that the SLVERR of a cut
transaction can be given.

A core-domain signal that an AXI flop samples changes only at core edges that
are not AXI rising edges, so that the AXI flops never sample it in the cycle
in which it changes. This keeps zero-delay simulation, RTL and gates alike,
in step with the timed hardware, where the AXI flops take the value from
before the edge.

A transaction that was accepted before a core reset ends with SLVERR. The
bridge tags each register request with a one-bit sequence number and drops a
response whose number does not match. The flag that marks a request as
outstanding lives in the core domain and is cleared only by a core reset or by
the response. After an AXI reset alone, the slave keeps its ready outputs low
until the old response has arrived and been dropped, so a response from
before either reset never completes a later request.

``rst_axi_n`` resets the AXI host too, which holds its valid outputs low while
it is low. A request that the slave accepted before ``rst_axi_n`` fell is
carried out, and its response is dropped.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length at the pin
     - what it must cover
   * - ``rst_core_n``
     - 32 core cycles
     - synchronizer (2), spine reset chain to partition 7 (9), eight-stage
       pipeline (8), response and report lanes back from partition 7 (9),
       AXI SLVERR completion (4)
   * - ``rst_axi_n``
     - 32 core cycles
     - synchronizer (2), stretch (4 after its release), two AXI
       edges, the register bus handshake

Both resets may be asserted together and released in any order. The first
cycle after the synchronized release of a reset may carry a transfer.

Top units
---------

.. list-table::
   :header-rows: 1

   * - unit
     - work
   * - ``axi_lite_slave``
     - AXI4-Lite slave (AXI domain, 16-bit address, 32-bit data), one
       transaction at a time, the address and the data of a write held until
       both have been taken
   * - ``reg_bridge``
     - carries requests to the core domain and responses back, every crossing
       signal held for two core cycles, sequence number and SLVERR rules
   * - ``reg_spine``
     - register bus, incoming and outgoing reports, core reset, PM tick and
       alarms along the row, one register slice at each partition and one
       cycle from slice to slice
   * - ``alarm_aggregator``
     - partition alarms, ``IRQ_STATUS``, ``IRQ_MASK``, ``irq``
   * - ``pm_tick``
     - cycle counter with the programmable ``PM_PERIOD``
   * - ``report_port``
     - steers incoming reports to the partition that the group number names,
       merges outgoing reports round-robin over the partitions and adds the
       group number
   * - ``clock_divider``
     - divide-by-2 register behind the clock mux, ``axi_phase``
   * - ``reset_sync``
     - synchronizers, the flops that apply both resets a cycle after the edge
       copies, the edge copies of both pins for the AXI ready outputs
       (``edge_sync``) and the AXI reset stretch; the core reset copies sit in
       the spine's slices

The stream pins connect straight to the partitions' pins, with only a port
buffer between, so the top adds no cycle and the port-to-port latency is 8
cycles at both levels.

Floorplan
---------

The partition's core is 112.2 um square (2,078 sites by 415 rows) on a die of
114.4 by 114.2 um, sized from the first synthesis at ``PATHS`` = 64 for 52%
starting utilization (standard cells, the scan swap's growth and the four
SRAMs over the core area). The plan's first estimate of about 104 um did not
hold the per-path flop arrays of both report directions. The 528-bit datapath runs north to south
down the middle. The sink SRAMs stack on the west edge, mirrored so that their
M4 pins face east, and the source and carry SRAMs stack on the east edge in
R0 with their pins facing west. Both stacks sit in the middle band, level with
stages 2 to 4. The control pins use the west edge below the sink stack, next
to the channel that brings them from the spine. ``rx_*`` pins are on the north
edge and ``tx_*`` pins on the south edge, in bit order, at a 0.192 um pitch
(four M5 tracks), so that each stream spans 103 um of the core and the
datapath fills its width. ``scan_out`` is on the east edge and ``clk`` at the
centre of the south edge. Global placement aims at a density of 0.57, just
above the 52% that it starts from. Signal routing uses M1 to M6.

The top is a long rectangle of about 1,030 by 137 um, derived from the
partition's size (the plan's first estimate was 935 by 130 um). A 25 um west block holds
the AXI slave, the interrupt and report logic, the divider and the resets
beside their pins. The eight partitions sit in one row in R0, 10 um apart, in
plain routing channels. A strip of at most 6 um north of the row holds the
ingress port buffers, and a 15 um spine along the south edge of the row holds
the clock trunk, the egress port buffers, the register slices, the report and
alarm merge and the scan return. Signal routing uses M1 to M7, with only M7
over the partitions.

Clocking
--------

The clock enters at the southwest corner and reaches the eight partition pins
through a balanced binary trunk along the spine on M6, rooted at the row's
midpoint. Every pin is 952 um of trunk from the clock pin, which is as far as
the farthest pin lies in a straight line. The repeaters are SLVT BUFx12f. A
segment that ends at a branch point carries two repeater inputs and is at most
110 um long. Any other segment is at most 125 um long, and a BUFx16f drives it
where it is longer than 120 um. The 60 ps clock slew at the slow corner, not
the delay, sets these lengths.

.. list-table::
   :header-rows: 1

   * - stretch
     - length
     - repeaters
   * - clock pin to root fork
     - 467 um
     - 4 BUFx12f, 117 um apart
   * - root fork
     - 50 um before the root
     - 1 BUFx12f driving one net to the first repeater of each half, 30 um
       west and 45 um east of the root
   * - root to quarter point
     - 248 um
     - 2 BUFx12f each way, 109 um apart to the west and 102 um to the east,
       the last one driving a repeater for each direction at the quarter point
   * - quarter point to eighth point
     - 124 um
     - 1 BUFx16f
   * - eighth point to partition pin
     - 62 um each way
     - 1 BUFx12f at the eighth point driving a forked net to each partition's
       last repeater, a BUFx12f 2 um below its pin

The clock passes ten repeaters from the pin to each partition pin. With the
first repeaters of the halves at the root, a run to a quarter point would need
three segments, because 125 um and 110 um fall 13 um short of 248 um. Standing
them off the root on the fork's net saves that repeater. The west one is
nearer the fork's driver, so it stands nearer the root, and the halves land
within 3 ps of each other. The last repeater keeps the pin net short, because
a pin net routed from the spine onto the partition's M5 pin takes M4. Trunk
nets keep three times the minimum spacing on M6 and M7, because the spine's
signals otherwise add 3 to 8 fF of coupling to a segment. You set the
repeaters and spacings in the Clock section of the top's ``config.mk``, and
``make trunk-repeaters`` times the lines that they come from.

The top's own registers hang from taps, one for each partition and one for the
west block. The two taps of a pair take the clock from the pair's forked net
at the eighth point through one BUFx12f beside the trunk, and each tap then
has a chain of SLVT delay cells (HB4xp67 and BUFx2) and a tree of its own. One
entry buffer for the pair keeps a load off the forked net. The chain is chosen
after the tree so that the mean arrival at the tap's registers equals the mean
partition pin plus the mean flop clock in the partition's insertion view at
the slow corner, the derated late arrival at each of its register and SRAM
clock pins. Up to run 028 the target took the midpoint of the clock tree paths
in the partition's Liberty view, which ``write_timing_model`` writes without
the derates, and the top's registers came about 20 ps before the partitions'
flops (run 028: a mean of 531.9 ps against 549.7 ps over the block). The top's
registers therefore land in the same window as the partitions' flops and
follow a new partition view without a change at the top. Each tap first takes
the HB4xp67 cells that fit below its offset and BUFx2 cells for the rest, and
later rounds move the BUFx2 count only, so a tap that one HB4xp67 leaves late
stays late: three taps ended 14 to 24 ps late in run 033, and the top's
registers landed by 572.2 ps against the partitions' 565.2 ps. Letting those
rounds trade an HB4xp67 for BUFx2 cells put every tap within 8.3 ps of its
target and the block's registers by 562.4 ps (run 034), but three leaf
buffers under the west block's tap then read 60.2 to 60.9 ps of clock slew.
Those three (``clkbuf_leaf_43``, ``_51`` and ``_54``) are the farthest loads of
one net of the tree builder, ``clknet_2_0__leaf_clk_tap_west_net``, on which
one BUFx12f drives 20 leaf buffers (BUFx6f) over 8.2 by 30.5 um from a point
21 um north of them; its neighbour ``clknet_2_1__leaf`` drives 13 over 19.4
by 26.5 um. No other net below a tap drives more than 16 buffers, nor more
than 12 over 20 um (release 1.1's top). Release 2.0 keeps the trade and cuts
every net below a tap that drives more than 12 clock buffers spread over
more than 20 um into two halves at the median of its longer side: each half
gets a copy of the driver at its centre, on the driver's own input net, so
that its loads keep their depth, and each copy drives half the loads over
about half the wire. As with the spine's copies, a copy needs a BUFx12f or
stronger on the net above, and a net under a weaker driver is left whole and
named in the log. The split runs with the split of the long spine nets,
before the taps are balanced, so the balancer sees the final tree, and the
log gives each tap's mean and latest register before and after.

Release 2.0 must bring every core register by 570 ps. The partitions' flops
land at the trunk's arrival at their pin plus their own tree: the trunk
reached the pins by 381.4 ps in flat timing of release 1.1's top (run 033),
so each partition's latest flop must land within 188.6 ps of its pin, where
release 1.2's tree reaches 187.6 ps (run 037) and leaves only 1.0 ps. The
spare flops add 64 sinks, which the leaf clustering absorbs into the leaves
around them. The flat insertion check on the first routed build gives each
copy's trunk and tree, and is the judge. The ``rx`` stream
inputs get their hold margin on the data path, not from the clock.

The tree builder builds the trees below the taps but clusters no net of
fewer than about 150 sinks, and the spine's registers lie in a strip 2 um
high along the row, so a net of its H-tree can reach registers 100 um apart.
After the tree, the sinks of every such net are cut into runs of at most
30 um along the row. The run that holds the net's driver stays on it, or else
the nearest run, to whose centre the driver moves. Every other run gets a copy
of the driver at its centre, fed from the driver's own input net, so that its
registers stay at the depth of their neighbours. Runs 027 and 028 gave such a
run a BUFx12f in series, which put its registers a stage late and spread the
top's registers over 71 ps (run 028). A copy needs a BUFx12f or stronger on the
net above, so below a tap's own BUFx6f a run still takes a BUFx12f in series.

The divider flop is the source of ``clk_axi``. Its branch leaves the west
block's trunk run beside the run's last repeater, so that it scales over the
corners as the taps do, and one BUFx16f drives the 126 um from there to a
BUFx6f beside the divider. The divider is an SLVT SDFHx4, and the clock mux's
NOR2 and AO21 are SLVT x2 cells. Run 028 took the branch from the end of the
run, through one more buffer, and kept the LVT SDFHx1 that scan gives every
flop, and its AXI registers landed 184.1 ps after the divider's clock and
about 90 ps after the core registers' mean. The branch takes delay buffers if
the AXI registers would land before the core registers' mean. Its clock pin
belongs to the AXI clock's path and is judged
with it (715 ps through the divider), not as a register sink. Block-wide skew
is taken over every register and SRAM that launches or captures data on
``clk_core`` or ``clk_axi``, the AXI registers included, and the divider flop
is reported on its own. ``make clock-insertion-oam_egress`` judges that skew
on the flat layout, and ``make clock-report-oam_egress`` gives the same window
at the top, with the partition flops placed by the partition's insertion view.

``signoff`` reports a different figure, ``clock_skew_ns``, for the top: 110.0
ps at the slow corner in release 1.2 (run 035). Its logs give each of the
top's own register clock pins for ``clk_core`` and ``clk_axi`` (the
partitions' flops are not among them). On ``clk_core`` the 2,138 pins lie
from 414.5 ps, the divider flop ``u_clock_divider.divider``, to 524.5 ps,
``u_reg_spine.g_slice[1].forward_report_q[27]``, with a mean of 499.3 ps, and
the 110.0 ps is that span. The divider takes its clock one repeater early on
purpose, as described above. The project's check judges the divider on its
own, and without it the top's core registers span 477.1 to 524.5 ps
(47.4 ps). The 89 ``clk_axi`` pins lie from 544.3 to 546.8 ps (mean 545.7 ps).
The project's figure, 77.9 ps in release 1.2 as in release 1.1, spans every
register of both clocks over the whole block, the partitions' flops included,
but not the divider. The two also read the arrivals differently. At each of
the top's registers the command's arrival is the midpoint of the early and
late arrivals that the project's flat session writes (502.4 ps at
``_10167_/CLK``, midway between 456.3 and 548.5 ps), where the project's check
takes the late arrival with the grade's late derate, so its arrivals lie 35.5
to 50.2 ps above the command's (572.2 ps against 524.5 ps at
``forward_report_q[27]``). The 100 ps limit on block-wide skew is judged by
the project's check.

Inside a partition the tree is built by ``flow/oam_group/clock.tcl`` before
the tree builder runs, and the tree builder is handed only the clock pin's own
net, which it leaves alone. Every register and SRAM clock pin sits exactly
five cells below the pin, and every clock cell is SLVT while flops stay LVT.

.. list-table::
   :header-rows: 1

   * - level
     - cells
     - placed at
   * - pin buffer
     - one BUFx16f
     - beside the south pin
   * - roots
     - two BUFx24
     - on the line from the centre of each half's taps towards the pin,
       where the latest clock at its taps is earliest with both nets' load
       slews within 55 ps (see below)
   * - taps
     - eight BUFx16f under each root
     - the centre of each tap's branch sinks
   * - branch
     - each clock gate of more than 16 flops (ICGx8DC, with a copy on the
       same nets for each half of its leaves where it would drive more than
       12), or a BUFx12f over up to eight small gates, eight ungated leaf
       buffers or one side's two SRAM buffers
     - the centre of its sinks
   * - leaf
     - a BUFx6f over up to 16 flops, each gate of up to 16 flops (ICGx4, or
       ICGx5 where its flops span more than 25 um) over its own flops, or a
       BUFx16f 5 um from an SRAM's clock pins
     - the centre of its flops

A large gate's flops and the ungated flops are grouped by count and within
20 um. A large gate whose flops make more than 12 leaves is copied, and each
copy drives half of them: with the spare cells near the south edge, the 139
flops of ``g_stage7_gate[0]`` spread over 39.3 by 29.4 um and made 17 leaves on
one gate, which read up to 61.7 ps (run 038), and the copies bring the tree's
worst pin to 49.8 ps (runs 039 and 042). A group more than 30 um from its gate is driven by a BUFx12f half way to
the gate, so that neither net breaks the clock slew. A small gate and a leaf
buffer have about the same delay, and so do a large gate and a branch buffer,
so gated, ungated and SRAM branches land together without delay cells. The
SRAMs hang at the depth of the flops, because their read paths and the flops'
hold both need the SRAM clock near the flops' mean. The levels and drives are
set by the 60 ps clock slew at the slow corner. A single root over eight taps,
or the pin buffer over four quadrant buffers, broke it on the trunk, and a
third trunk level cost about 35 ps. Each root stands where the latest clock at its
taps is earliest, as long as the load slews of both its nets stay within
55 ps: the pin buffer's net, which reaches both roots, and the root's own net
to its eight taps. On the line from the centre of its taps towards the pin,
the first slew falls and the second rises. The clock script tries each root
at twenty steps along that line, on placement parasitics at the slow corner,
and where no step keeps both within 55 ps it takes the step with the lowest
worse slew. A long wire broke the clock slew on either net in earlier trees:
the route read 13 ps more slew than the estimate at the end of an 86 um wire
from the pin (run 019), and a root moved nearer than about 70 um broke the
slew at its own far taps instead (run 024). With the triple-spacing rule the
estimate now lies above the route (44.4 ps estimated at 75.3 um where release
1.2's routed tree read 37.5 ps at the far root), which leaves the 5 ps under
the limit. Up to release 1.2 the rule was a fixed reach of 74 um from the
pin, tuned to release 1.1's placement. Release 2.0's first build placed the
roots for the lowest slews alone, which put the northern root 79.6 um from
the pin and the latest register at 190.7 ps (run 038); with the earliest taps
as the aim, the roots stand 36.3 and 69.7 um from the pin, both taps at
96.8 ps, and the latest register at 188.3 ps (runs 039 and 042, the release build). The clock nets above the leaves are routed
on M5 and M6 apart from their pin access, and the leaf nets take the signal
layers. The nets above the leaves carry a triple-spacing rule on M5 and M6,
as the top's trunk does (run 032). Without it, the global router left 89 um
of the southern root's net and the runs of several nets into small gates on
M4 although M6 was free there, which held the trunk share at 89.9%; with it,
the share is 91.5%, and the coupling that the rule keeps off the trunk brought
every register 10 ps earlier.

The partition's stages were sized so that its latest register lands by
220 ps at the slow corner and its mean near 200 ps. That is 30 ps over the
190 ps that the routed trunk leaves the partition tree (see the block budget
below). The figures are
the mean late arrival at the output of each level in run 019 at the clock tree
stage, on the flow's estimated parasitics. They count from the input of the
BUFx2 that the constraints put on the pin, as every partition figure before
run 032 does; counted from the pin, each is about 10 ps less.

.. list-table::
   :header-rows: 1

   * - level
     - budget
     - run 019
   * - pin buffer (the BUFx2 that drives the pin included; see below)
     - 35 ps
     - 34.2 ps
   * - roots, with the wire from the pin
     - 55 ps
     - 53.0 ps
   * - taps
     - 45 ps
     - 42.3 ps
   * - branch (gate or branch buffer)
     - 35 ps
     - 27.8 to 32.0 ps
   * - leaf, and the spread to the latest register
     - 50 ps
     - 24.3 to 35.3 ps
   * - latest register
     - 220 ps
     - 207.1 ps (mean 190.8 ps, earliest 170.5 ps, skew 36.5 ps)

After routing, the project's insertion check on run 019 reads 175.1 to
211.2 ps at the slow corner (mean 194.5 ps, skew 36.1 ps) and 117.7 to
146.9 ps at the fast corner, and on run 026 176.7 to 214.6 ps (mean 198.0 ps,
skew 37.8 ps) and 119.3 to 149.2 ps.

Run 024's tree, with the northern root moved towards the pin, the ICGx5 gates
and the gated leaves within 20 um, reads 168.0 to 203.7 ps at the clock tree
stage (mean 187.9 ps, skew 35.7 ps). Its levels end at 34.1, 82.9, 126.1 and
158.7 ps on the same estimate. It has not been routed.

The trunk's budget is set by the layers. A repeated M6 line timed at the slow
corner with the grade (run 018) takes at least about 0.35 ps/um, about 335 ps
over the 952 um to the farthest pin, before the port's driver, the branch
points and the last repeater. Inverter pairs are 1.5% faster on a plain line
but much slower before a branch point, where their larger inputs force 60 um
segments. M7 would be about 5% faster, but it runs vertical in this kit. The
flow's placement estimate of M6 (0.176 fF/um) is about 30% above the routed
trunk under triple spacing (0.12 to 0.14 fF/um), so the clock-tree stage reads
the trunk 35 to 40 ps later than the routed layout, where sign-off times it
(run 020: 426.3 to 429.7 ps at the tree stage, 383.6 to 394.1 ps routed). The
root fork and the shared tap entries brought the tree stage to 411.1 to 414.2
ps (run 025), which that relation puts at about 379 ps routed at the latest
pin. The trunk's budget is that figure, 380 ps, and the margin is 30 ps, so
the partition tree takes what is left of 600 ps, 190 ps.

.. list-table::
   :header-rows: 1

   * - item
     - budget at the slow corner
   * - top trunk
     - 380 ps
   * - partition tree
     - 190 ps
   * - margin
     - 30 ps
   * - insertion to any flop
     - 600 ps (715 ps through the divider)
   * - skew
     - 80 ps in a partition, 100 ps over the block

Run 029 measures the trunk at 373.3 to 381.8 ps on the routed top, 1.8 ps over
its share, and the partitions' flops 156.9 to 193.5 ps after their pin in flat
timing, 3.5 ps over theirs. Every core register lands by 575.3 ps, 24.7 ps
inside 600 ps (575.7 ps once flat timing loads the nets at the partitions'
edges), against the 30 ps margin; the AXI registers land by 600.3 ps,
and the block-wide skew is 70.6 ps.

The partition tree's budget counts from the partition's clock pin, where the
trunk ends. Timed alone, the partition's constraints drive that pin with a
BUFx2, as every input, and the timer puts the BUFx2's delay (10.1 ps at the
slow corner) on the pin's net. That cell stands for the top's tap driver,
whose delay the trunk's 380 ps already holds, so counted from the BUFx2's
input the two budgets would hold one driver twice. The partition's insertion
check therefore takes each register's late arrival less the clock's own late
arrival at the loads of the pin's net (``--from-pin``). The BUFx2's edge stays
in: it reaches the pin buffer at 24.8 ps, where the top's trunk gives it 10.3
to 11.0 ps in flat timing (run 029), so the figure alone is the slower of the
two. Counted from the BUFx2's input, run 027's tree read 207.8 ps.

Run 032's tree, with the triple-spacing rule on its trunk nets, reads 151.1
to 187.4 ps from the pin at the slow corner (mean 170.4 ps, skew 36.2 ps),
2.6 ps inside 190 ps, and 161.3 to 197.5 ps counted from the BUFx2's input
(run 027: 171.1 to 207.8 ps).

In flat timing the top's insertion check reads each copy's pin at the same
point, the loads of its pin's net, and reports the trunk's arrival there and
the copy's registers after it beside the two shares. It judges the block
against 600 ps and 715 ps less the 30 ps margin, not each share, because the
shares only split that one budget. It also fails when the trunk gives a
copy's pin a slower edge than the partition's BUFx2, since the partition's
own figure then no longer bounds that copy.

Power
-----

A partition has M1 and M2 follow-pins and M5 vertical and M6 horizontal
straps, with its supply pins on M6. Over the SRAMs the M5 straps stand at a
1.08 um pitch, five times the core's, and connect to the SRAMs' M4 rails, so
that each SRAM's current leaves its rails within about 1 um. In the core the
M5 straps stand every 3.6 um, because clusters of clock buffers in one row
drew the drop over 0.4% with straps every 5.4 um.

The top has the same below M6 in its own areas. Over each partition its M7
straps, 0.544 um wide (the widest that the kit allows), stand every 2.16 um
for each rail and land on the partition's M6 pins, since a partition draws
about 84 mA (about 60 mW measured, against the 25 mW first assumed). M8 is a
mesh of 2 um straps, each rail every 6 um, and each rail's M9 is a bundle of
three 2 um straps under its own 40 um bump grid, offset by half a pitch from
the other rail's. The 2% static drop is shared as 0.4% inside a partition and
1.6% at the top, with 3 mW taken for each SRAM.

The partition's power in release 1.2 (run 035, typical corner, the bench's
sustained workload) is 57.06 mW, of which 34.06 mW is the four SRAMs and
about 23 mW the logic.

.. list-table::
   :header-rows: 1

   * - share
     - power
   * - SRAMs (an estimate, see below)
     - 34.06 mW
   * - clock network
     - 5.07 mW
   * - registers
     - 10.58 mW
   * - combinational logic
     - 7.36 mW
   * - total
     - 57.06 mW

The SRAM share is an estimate. Each SRAM counts 5.5 mW from its Liberty
model, which is a placeholder for a compiled memory, and the 3 mW that the
specification gives each SRAM, which the limits add to each macro. The logic
alone takes about 23 mW, against the 25 mW first assumed for the partition.
Leakage, 0.62 mW, is included in the shares.

Spare cells
-----------

Release 2.0 puts spare cells into the base layers of both levels, so that the
next logic change can be a metal-only ECO: the change connects spare cells
that are already placed, powered and in the GDS, and only the metal and via
layers change. Release 1.2's APS alarm enable ECO had no spare cells, so it
added 101 cells to release 1.1's layout and changed every layer.

Mix
~~~

The mix follows the partition's own logic and what release 1.2's change
needed. Release 1.2's final partition netlist holds, apart from buffers and
flops, mostly inverters (5,102), NAND2 (3,071), OA21 and AO21 (2,680 and
1,931), AND2 (1,534), OA211 (1,191), NOR2 (1,122), XNOR2 and XOR2 (953 and
351, the BIP8 and parity logic), OR3, AND3 and OA22 (800). The ECO itself used
AND2, AO22, NOR2, OR2, AND3 and AND4, inverters, a BUFx4f and an INVx3 to
drive a select 60 um, and one scan flop, besides an OR tree of 85 OR4 cells.
A change of that size is a respin: spare cells serve a change of a few gates
to a few tens of gates beside the logic that it mends.

Each spare group holds these 12 cells and two tie cells, all LVT (the flavour
of the design's flops, between the leakage of RVT and the speed of SLVT; a
metal ECO cannot change a flavour, because flavours differ in their implant
layers):

.. list-table::
   :header-rows: 1

   * - cells
     - why
   * - INVx2, INVx4
     - inverters of two drives: polarity fixes, and a strong inverter for a
       net that crosses the partition (release 1.2 drove its select 60 um)
   * - BUFx2, BUFx4f
     - buffers of two drives, for a new load on a long net or a hold fix
   * - NAND2x1, NOR2x1, AND2x2, OR2x2
     - two-input gates of both polarities; with an inverter each makes the
       other forms, and with an input held each is a buffer or an inverter
   * - AO22x1, OA22x2
     - the AND-OR and OR-AND forms of a select or a gated term (release
       1.2's alarm term was an AO22). With one input held high an AO22 is an
       AO21, and with one input held low an OA22 is an OA21, the commonest
       complex gates of the partition
   * - XOR2x1
     - the BIP8 and parity logic; with an inverter an XNOR2
   * - SDFHx1
     - a scan flop for a new state bit, the kind that every register of the
       design is
   * - TIELOx1
     - holds every input of the group
   * - TIEHIx1
     - gives an ECO a held 1, for a NAND2 or AND2 used as an inverter or a
       buffer, or an AO22 used as an AO21; its output is open until then

A group is 5.89 um of cells (1.59 um2) in two rows: the flop, the XOR2, the
OA22, the AO22 and both tie cells in the lower row, the eight two-input
gates, inverters and buffers in the upper row. Each cell takes its row's
orientation. Every spare input is on the group's low tie net, every output
is open, and every name begins with ``spare_``. A spare is free while every
input that the tie net held at the start is still on it (a flop's D), and
used once an ECO has moved one of them.

Partition
~~~~~~~~~

The partition has 64 groups, one at each point of an 8 by 8 grid over the
core (14.03 um across and 14.01 um up). With the groups at the points of a
square grid of pitch p, every site lies within p/2 across and p/2 up of a
group's centre, so within 14 um of one in Manhattan distance, the length of
the wire that an ECO would draw. That holds for the first cell of each kind.
The four groups around a site hold four of each kind within about 14 um, and
the next eight lie at about 28 um, so a change that needs more than four
cells of one kind draws some wires of about 28 um. A group whose box comes within 1.5 um (the macro
halo) of an SRAM moves out of the stack to the nearest free rows. Where its
point lies within half a pitch of the stack's end, it moves past the end,
straight down or up, and otherwise it moves across to the first site clear
of the halo and of the strip kept free beside the SRAM pins, on the side that
faces the logic. Ten points fall on the two SRAM stacks: the two in the
lowest grid row on a stack stand below the stacks and eight stand beside
them. Moved sideways, the lowest two left the core edge just below each stack
15.8 um from every group. The grid's
outer rows stand 7 um inside the core, clear of the north and south pin
rows and their 6 um strips of port and hold buffers, and no grid point is
within 7 um of the clock pin at the centre of the south edge, where the pin
buffer and the trunk's first wires are. A group is moved along its row, site
by site, off any tap cell.

That is 896 cells (768 logic cells, of which 64 flops, and 128 tie cells) and
101.7 um2, 0.81% of the core's area: about 1.8% of the placed partition's
cells (about 51,000 with buffers, release 1.2) and 2.5% of the synthesized
netlist's 36,000. The floorplan of release 2.0 starts at 52.9% of the core
with the spares (5,528.5 um2 of cells and tap cells and 1,123.6 um2 of SRAMs)
and at 52.1% without them, inside the 50% to 54% that the layout check allows
(runs 038 and 042). The outline stays release 1.2's.

The groups are made at the end of the floorplan, after the power grid and the
tap cells, and are placed FIRM, so that global placement works around them,
the detailed placer does not move them, and every later step sees them as
placed. Their supply pins are connected first, because ``global_connect``
skips ``dont_touch`` cells. Each gate, each tie cell and each tie net is then
``dont_touch``, so that placement repair, the tie fanout repair, timing
repair and the flavour swaps of the ECO stage neither resize, buffer, nor
remove them, and the scan stitcher's sweep of dangling buffers and ties skips
them by name. The low tie cell drives 23 inputs, which the tie fanout repair
would otherwise split into one tie cell each.

Spare flops
~~~~~~~~~~~

A spare flop's D is on the tie net, its clock on the partition's clock net, and
its SE and SI on the scan nets, so that a metal ECO that uses one changes
neither the clock tree nor the scan chains:

- Clock: the flop is on the clock pin's net when the partition's clock
  script builds the tree, so the script clusters it with the ungated flops
  nearest to it (at most 16 within 20 um) and it hangs from the nearest leaf
  buffer, five cells below the pin like every flop. The flop is never behind
  a clock gate, so a new state bit sees every edge. The flops are FIRM but
  not ``dont_touch``: the clock script and the scan stitcher connect them,
  and the resizer cannot put a hold buffer on the scan input of a
  ``dont_touch`` flop (it stopped the first tree of release 2.0 with
  RSZ-3009). The resizer never sizes a flop (every register of release 1.2
  is still the SDFHx1 that the scan swap made), and the check holds each
  spare flop's master and place.
- Scan: the stitcher links flops by location, so the spare flop takes its
  place in the nearest chain. It shifts like every flop (its D held low, its
  QN on the next flop's SI), and the scan shift check traces the chains'
  lengths and polarity from the final netlist.

A spare flop that is not in a chain would keep the chains unchanged when it is
used, but its SI and SE would then be held, and an ECO that uses it would
have to put it into a chain with new wires on the scan nets. In the chain, an
ECO that uses the flop reconnects only its D and QN: QN already drives the
next SI, and the new logic reads QN as the register's output.

Top
~~~

The top has 12 groups of the same mix, 168 cells and 19.1 um2: one beside each
of the eight register spine slices, one for the AXI slave, one for the alarm
and interrupt logic, one for the report port, and one for the register bridge.
The units' places come from placement, so the top's groups are made after
global placement, at the centre of each unit's cells (the slice's cells under
each partition; ``u_axi_slave``, ``u_alarm_aggregator``, ``u_report_port``
and ``u_reg_bridge`` in the west block), legalized alone and set FIRM before
the detailed placer legalizes the design's cells around them. The AXI slave's
spare flop takes the AXI clock of that unit's registers and the AXI registers'
scan segment; every other top spare flop takes the core clock and its nearest
segment.

Check
~~~~~

``make check-spares-oam_group`` reads a partition database and fails unless
it holds 64 groups of exactly this mix (896 cells named ``spare_``), every
group is free, every gate input and every flop's D is on its group's low tie
net, every gate output and the high tie output are open, every flop's SE is
on the scan enable net and its SI and QN in a chain, every spare cell is
FIRM, every gate and tie cell ``dont_touch``, every spare cell powered, on
its row's site grid and in its row's orientation, and every core site lies
within 15 um (Manhattan) of a group's centre. Placement buffers ``scan_en``
and splits its net, so an SE counts as on the scan enable net when the port
drives it through buffers alone. On a database with a clock tree the check
also traces each spare flop's clock to the pin, through exactly five cells
and no clock gate, on a leaf of at most 16 flops. CI runs it on the placed
partition, and ``make check-spares-final-oam_group`` runs it on the final
database. ``make check-spares-oam_egress`` and
``make check-spares-final-oam_egress`` check the top's 12 groups the same way,
with each group within 15 um of its unit's cells' centre in place of the
grid's coverage, the AXI group's flop on the AXI clock and every other spare
flop off it, and each spare flop's clock traced to the pin with no clock gate.
The final checks write the spare cells' list (name, kind, place,
orientation, clock net and chain) into the level's hand-off views
(``oam_group_spares.csv`` and ``oam_egress_spares.csv``), and the placed
checks into the level's checks folder.

After a metal-only ECO the final check is given the ECO stage's list of used
spares, one cell name a line, in ``SPARES_USED_GROUP`` or ``SPARES_USED_TOP``.
It then sorts every logic spare into free and used by the rule above and
prints both counts with the used cells. It fails when the used cells differ
from the list in either direction, or when the list names a cell that is not
a spare. Free spares are held to every rule above. A used spare keeps the
rules that a metal-only ECO cannot change: master, place, orientation, FIRM,
``dont_touch``, supplies, site grid and group, and for a flop its clock and
its place in the chain. Every input of a used gate and a used flop's D must
be on a driven net, and every used output must drive a load. A used flop's QN
must drive a load besides its scan link, because a state bit that nothing
reads changes nothing. An input that stays on a tie net passes but is listed,
and a group's high tie may hold inputs of used spares. The mix and coverage
rules count every group with its used spares, and the check prints the
distance from each used spare to its drivers and loads. The spare cells' list
ends with a ``state`` column of ``free`` or ``used``. Without a list every
spare must be free. ``make check-spares-eco-oam_group`` runs the check on
release 2.1's partition with the stage's list.

Equivalence and gate simulation compare the final netlist, spares included,
with the synthesized one. The spare gates have no load and the spare flops'
QN reaches only the next flop's SI, which the functional mode does not select
(``scan_en`` is 0), so no compared output depends on a spare cell.

Sizes and margins
-----------------

.. list-table::
   :header-rows: 1

   * - item
     - figure
     - basis
   * - core period, slow corner
     - 1000 ps less 30 ps of uncertainty; late cell derate 1.113, net 1.05
     - 5% OCV and the 1.06 aging derate
   * - stage-4 loop
     - at most 600 ps of cell delay before derate (668 ps after)
     - leaves about 130 ps for wire, local skew and clock OCV after
       clock-to-output and setup
   * - ingress input
     - 500 ps outside, 560 ps at the partition pins
     - the top's port buffer
   * - ingress hold
     - 50 ps outside, 15 ps at the partition pins
     - the top's trunk derate and the spread of the partition clock pins
   * - egress output
     - 400 ps outside, 460 ps at the partition pins
     - the spine and port buffer
   * - report port, AXI
     - 550 ps and 900 ps each way, registered in the west block
     -
   * - SLVT share
     - at most 32% of cells
     -
   * - slew
     - 60 ps on clock nets, 120 ps on data nets, every corner
     - the long-life grade

The ingress streams need their own hold budget at the partition pins. The
top launches each word against the mean clock arrival at its own registers,
while a copy of the partition captures the word on the late arrival at its
clock pin, at the end of the top's trunk. The partition timed alone starts its
clock at that pin, so it sees neither the trunk's derate nor the spread
between the copies. Late cell delays take 1.113 and early ones 0.95 of
nominal, so the late arrival at a pin lies 7.3% of itself above the mean of
late and early (4.8% on wire). At the slow corner the trunk reaches the
partition pins at 372.3 to 376.6 ps (run 017), which gives 27.5 ps of derate
and 4.3 ps of spread. The partition's ``rx`` inputs therefore take 35 ps off
the 50 ps hold budget outside the top and are timed with 15 ps. The 3 ps left
over cover a rebuilt trunk up to 420 ps at the pins with the same spread.
Flat timing of run 017 confirms the figure: the worst ``rx`` hold path
(``rx0_data[333]``) has 12.7 ps of slack in the partition alone and -20.7 ps
flat at the slow corner, 33.4 ps less. At the fast corner the worst ``rx``
paths have 20.3 ps alone and -11.4 ps flat, 31.7 ps less.
The control inputs are launched by the spine registers on their own tap
beside each partition, and their hold slack in flat timing is above 90 ps, so
they keep the 50 ps.

The hold buffers that this budget adds sit beside the ``rx`` pins. In run 017
the 6 um strip below the north edge holds 62.5% cells (the 536 input buffers
and 230 hold buffers among them) and 252 um2 of filler, against 65.0% over
the whole core, so about 536 more buffers of 0.06 to 0.1 um2 fit there
without a change to the floorplan.

The first synthesis, at the slow corner before scan, gave these counts (all
cells, buffers included):

.. list-table::
   :header-rows: 1

   * - ``PATHS``
     - cells
     - cell area (um2)
     - sequential share of the area
   * - 64
     - 35,983
     - 5,958
     - 38%
   * - 80
     - 40,333
     - 6,469
     - 37%
   * - 128
     - 52,061
     - 7,925
     - 35%

Every value is above the planned 25,000 cells, because the per-path flop
arrays (defects, pending, one-second flags and both report directions) and
their row logic take about 250 cells per path, and the 528-bit datapath with
its eight stages and two-stage shifter takes about 20,000. ``PATHS`` is
therefore set to 64, the lowest accepted value. The partition's area is set
mostly by its scan flops and the four SRAMs of 281 um2.

Verification
------------

The Python reference model (``model/``) is written from this document and the
interface specification. It is exact at the ports, cycle by cycle, for
``oam_group``, and for ``oam_egress`` at the streams and the report port; at
the AXI port it gives each transaction's outcome in order. The self-checking
testbenches ``oam_group_tb`` and ``oam_egress_tb`` compare every output in
every cycle with the model's expected values, which the model writes into
``tests/cases/``. Each bench has a sustained workload that holds ``rx_valid``
high in every cycle with random paths, prints ``FIGURE words_per_cycle`` and
gives the activity for power.

Two more top benches reach inside the block, which the sign-off benches do
not, and run in Icarus on the RTL of both products (``make reset-x``,
``make reset-skew`` and their ``-128`` twins). ``reset_x_tb`` starts every
flop unknown and checks that no control output is unknown once both resets
have been held. ``reset_skew_tb`` forces the first stage of one of a reset
pin's two synchronizers (``u_core_sync`` or ``u_core_edge_sync``,
``u_axi_sync`` or ``u_axi_edge_sync``) to take a fall or a rise one cycle
after the other stage, in both orders. Around each core reset, which it
places at 24 offsets after a handshake, the host presents a write and a read
at every AXI edge, and the bench fails on any handshake at an edge at which
the register bridge or the top registers are in reset. Around each AXI reset,
at both divider phases, the host holds its valids low, and the bench fails
on a ready output that is high at an edge at which the slave's flops or the
bridge are in reset.

RTL freeze
----------

The RTL of both levels is frozen at commit d947c1b, the commit that split the
stage clock gates and made the stale-read assertions wait for a first reset.
At that commit both benches, coverage (100% of lines and branches in the
partition), mutants, equivalence, the RTL check and gate simulation from
random starts pass at the partition level (run 015), and the top's gate
simulation passes. After the freeze, an RTL change needs a reason from a
report, a review or a failing test, written in its commit and run record.

The RTL has changed after the freeze as follows (run 021).

.. list-table::
   :header-rows: 1

   * - change
     - reason
   * - ``reg_spine`` moves every signal by one partition per cycle: requests,
       incoming reports, the tick, the core reset and the credits east, and
       responses, outgoing reports (one lane per partition) and alarms west.
       Alarms are delayed in their own slice so that each reaches
       ``IRQ_STATUS`` after 9 cycles.
     - The top of run 017 misses setup by 26.2 ps (TNS -70.9 ps, 4 endpoints)
       on the 900 um one-cycle hops from the west block to slice 7
       (``u_reg_bridge.address[3]`` to
       ``u_reg_spine.g_slice[7].req_addr_q[3]``), whose launch and capture
       clocks part below the trunk's root.
   * - ``clock_divider`` holds the divider for one core cycle after both
       resets have overlapped, and the AXI output forcing flops do not load
       at the end of that cycle. The slave's assertion now checks the premise
       of the forcing exception itself.
     - The multicycle exception on the forcing flops does not hold when both
       resets overlap for exactly one core cycle (run 012): the valid forcing
       flop can fall one core cycle before the divider's first rising edge.
       The new ``overlap`` testbench run fires the new assertion on the
       frozen RTL, which also fails for an overlap of two cycles that begins
       with the AXI clock high (run 021).

APS alarm enable ECO
--------------------

This section and the two ECO sections after it describe the standard part's
releases 1.2, 2.0 and 2.1. The scripts, configurations and make targets that
they name stand at those releases' commits.

Release 1.2 changes the partition's alarm as the interface specification
describes under *Alarm*: an APS change raises ``alarm`` only while the new APS
alarm enable (``ALARM_STATUS`` [8]) is 1. In release 1.2, release 1.1's RTL,
benches, constraints and flow scripts stayed as they were, so that ``make``
rebuilt its databases unchanged. The RTL and test change was a patch in
``eco/``, which ``make`` applied to a copy of the sources, and the layout
change was a scripted stage on the partition's final database
(``flow/oam_group/aps_eco.tcl``). The top forwards partition offsets
unchanged, so its RTL and database stayed as release 1.1's, and only its GDS
was streamed again with the new partition. That build stays at release 1.2's
commit, which rebuilds it. Release 2.0 takes the change into the RTL and the
benches of both levels and rebuilds both layouts; the subsections below
describe release 1.2's ECO as it was built, and `Metal-only ECO`_ the
procedure for the next change.

Logic change
~~~~~~~~~~~~

Three registers of the partition get a new next state.

.. list-table::
   :header-rows: 1

   * - register
     - release 1.1
     - release 1.2
   * - ``u_status.alarm``
     - OR of all 320 next pending bits
     - OR of the 256 AIS, LOOAM, RDI and CSF next bits, OR the enable AND
       the old term
   * - ``u_regs.reg_rsp_rdata[8]``
     - 0 for a read of ``ALARM_STATUS``
     - the enable for a read of ``ALARM_STATUS``
   * - ``u_regs.cfg_aps_alarm_enable``
     - (none)
     - new scan flop, loaded by a write of ``ALARM_STATUS``, cleared by reset

Each pending flop's D pin carries that bit's next state with the reset
applied. Where the pin's driver is an AND2 with a copy of the reset, the new
OR takes the AND2's other input, the next state itself, so that the reset's
late arrival at the partition pin (350 ps after the clock) stays off the new
tree, and the reset is applied once where the tree meets the old term. The
old alarm term, the OR of all 320 bits with the reset applied, stays as it is
and is gated by the enable, because the change bits are in both terms:
``alarm`` takes (reset AND changes) OR (enable AND old term). The old read
data bit is 0 for ``ALARM_STATUS``, so the new read term is ORed onto the
flop's D net. The register block's flops have only QN, and the decode of
offset 0x01C reads the QN nets of ``request_addr[11:2]``. Those nets and the
valid and write QN nets also carry the decode of the pending clears, which is
close to a critical path, so each new gate that reads them sits beside the
flops that drive them. The enable flop and its next-state gates sit beside
the write data flop, about 60 um from the request flops, and strong drivers
(INVx3, BUFx4f) take the select, the enable and the read term across. Like every register write and read of release 1.1,
both new terms are qualified by ``request_valid``, which is set only for a
request that the partition has taken, and by ``request_write``. The read term
is the AND of the decoded read (NOR2 of the decode and ``request_valid``),
``request_write`` low, the enable and the reset.

.. list-table::
   :header-rows: 1

   * - part
     - cells
   * - OR of the change bits: one OR4x1 per path, then 16, 4 and 1 OR4x2
     - 85
   * - alarm next state (AO22)
     - 1
   * - decode of ``ALARM_STATUS`` (AND4, AND3, NOR3, NAND3)
     - 4
   * - enable next state (OR3, two INV, AOI22, AND2) and the enable (INV)
     - 6
   * - read data bit 8 (NOR2, AND4, BUF, OR2)
     - 4
   * - enable flop (SDFHx1)
     - 1
   * - total
     - 101

No existing cell is removed. 277 existing nets gain a pin: the 256 next
state nets, the QN nets of ten address flops and of the valid, write and write
data bit 8 flops, three copies of the reset, the D nets of the alarm and read
data flops, and the clock leaf, scan enable and scan input nets of the chain
position. 101 nets
are new, one for each new cell's output.

Layout change
~~~~~~~~~~~~~

The stage starts from release 1.1's final database, after its flavour-swap
ECO. Each new cell starts at the mean of the cells that it connects, the OR4
of a path beside that path's pending flops, and every OR4 above joins four
neighbouring outputs, so that the tree follows the layout. The fill cells are
taken out, every other cell is locked, and the detailed placer legalizes the
new cells alone, with one free site on each side for pin access. No existing
cell moves. Fill that no new cell overlaps goes back under its own name, and
the free sites of a fill cell that a new cell overlaps get one-site fillers of
the same flavour.

The enable flop joins the scan chain just ahead of the nearest plain flop of
the register block, on that flop's clock leaf net and scan enable net, so the
chain grows by one flop and the clock tree gains one sink. The script traces
that leaf back to the clock pin and stops if a clock gate lies on the way,
because the enable must see every edge. Like every scan flop here, the new
flop has only QN, so the chain gains one inversion, and the scan shift
simulation traces the chains' lengths and polarity from the final netlist.
Hold on the new scan input and on the one after it is timed in the shift mode
by sign-off.

The global router routes the nets that gain a pin and the new nets, and every
other net keeps its guides. The detailed router then routes every signal net
again from its guides. It could not clear its own violations while it kept the
other nets' wires: 810 stayed with only the changed nets freed, and 2,249 with
the nets of the cells beside the new ones freed as well (run 035). Antennas are
repaired on the new wiring. The flavour-swap rounds of the base ECO stage then
run on the result, and the finishing stage writes the final database, GDS and
views of the changed partition.

The top's database, netlist and parasitics stay as release 1.1's. Its GDS is
streamed again with the new partition, and its timing views are written again
from the same database on the new partition's Liberty, because the paths of
the streams pass through the partition.

The changed design has its own sign-off configurations
(``signoff/oam_group_eco.toml`` and ``signoff/oam_egress_eco.toml``). Each
includes the same limits, compares equivalence with the patched RTL's
synthesis and the RTL check with the patched RTL, and has a ``[frozen]``
table that starts from release 1.1's final database. The partition keeps its
ports, pins, pin order and outline. Its clock tree gains a sink and its
netlist gains logic, so those kinds are not kept. The top keeps everything.

The goals of the partition's ECO follow from the cone above.

.. list-table::
   :header-rows: 1

   * - figure
     - goal
     - derivation
   * - ``cells_moved``
     - 0
     - every start cell is locked while the new cells are placed
   * - ``cells_removed``
     - at most 747
     - no logic cell is removed. A fill cell goes when a new cell overlaps
       it, and each such fill cell shares at least one site with a new cell.
       The new cells cover 747 sites (SDFHx1 25, OR4x1 7 and OR4x2 8 each,
       the rest 3 to 11)
   * - ``cells_added``
     - at most 1,919
     - the 101 new cells, and one-site fillers on the free sites of the fill
       cells that they overlap. Only the two fill cells at a new cell's ends
       can stick out. The goal took each to stick out by at most 9 sites,
       but a DECAPx10 is 22 sites wide, so the bound that follows is 4,343
       (21 sites at each end), with repair cells on top; the ECO added 101
   * - ``nets_rerouted``
     - at most 51,237
     - every signal net of the changed netlist, because the detailed router
       routes them all again from their guides

A repair cell (an antenna diode or a hold buffer) counts among the cells
added, and the run record lists each one.

Metal-only ECO
~~~~~~~~~~~~~~

From release 2.0 a change of up to a few tens of gates uses the spare cells
(`Spare cells`_), and its layout change is in the metal and via layers only.
The stage starts from the final database. It connects the nearest spare cells
of the right kinds to the changed nets: each spare input that the change uses
leaves the group's tie net for its new net, each used output takes a net, and
no cell is created, moved, resized or removed. A used spare flop keeps its
clock and its place in the chain; its D leaves the tie net, and its QN, which
already drives the next flop's SI, takes the new loads as well.

The route touches only the changed nets: the nets that gain or lose a pin,
the new nets and the tie nets that lose a load. Their wires are destroyed,
the global router routes them alone, incrementally, and the detailed router
routes them while every other net keeps its wires. In release 1.2 it could
not: it stopped with 810 violations with only the changed nets freed, and the
shipped stage routed every signal net again from its guides. The cause was
not the kept wires but a second ``detailed_route`` in the same session (run
040). The first call stopped on a pin without an access point on an
untouched net (DRT-1231), and the second call, after that net was freed,
stalled at the same count from its sixth iteration on; the same route in a
fresh session reached no violation in four iterations. The router also rips
up any held net that has guides from its third iteration, so the held nets
lose their guides for the route and get them back after. The flow's ECO
procedures (``flow/lib/eco_change.tcl``) therefore route once a session,
with every other net's guides off and at most ten iterations. A net that
stops the route (DRT-1231) or that the remaining violations name is added to
a list of freed nets, and the session is run again. On release 1.2's change
that took three sessions and changed 83 nets besides the 378 changed ones, no
clock net among them, against 31,968 for the shipped stage. The router also
writes every held net with a non-default rule (the 99 clock nets) back with
the rule on the stubs and vias that it had tapered to the default width at
the pins, so that they would be drawn wider although the net was not routed
again; the procedures keep a copy of each such wire, put it back where the
router left the net's shapes in place, and compare the held nets' wires with
their rules. A trial of three spare cells on release 2.0's partition
(``make eco-trial-oam_group``) routed its 5 changed nets in one session, and
``signoff``'s frozen check counted 5 nets rerouted, 0 cells changed and every
base layer kept (run 043; 88 nets before the tapers were kept, run 041). The
spare gates, tie cells and tie nets are ``dont_touch``, so the procedures lift
it around each edit and put it back. The stage runs none of the steps that change cells: no flavour swaps, no
hold or setup repair by new buffers, no antenna diodes, no new fill. A
timing miss that the change causes is mended with more spare buffers, and an
antenna rule that a new wire breaks is mended by moving the wire up a layer.
The sign-off of such an ECO compares the new layout with the start database
in a ``[frozen]`` table that keeps every base layer, every cell and every
unchanged net, with these goals:

.. list-table::
   :header-rows: 1

   * - figure
     - goal
   * - ``cells_moved``, ``cells_added``, ``cells_removed``, ``cells_resized``
     - 0
   * - ``nets_rerouted``
     - at most the changed nets that the stage lists

When a partition takes such an ECO, the top keeps its database, its GDS is
streamed again with the new partition, the partition's LEF stays as it is,
and the top's timing views are written again on the new partition's
Liberty, as release 1.2 did. The top's ``[frozen]`` table keeps every kind
and layer.


Loss-of-OAM switch ECO
----------------------

Release 2.1 makes a ``LOOAM_LIMIT`` of 0 turn LOOAM detection off, as the
interface specification describes under *Loss of OAM limit*, with a
metal-only ECO on release 2.0's partition (`Metal-only ECO`_). Release 2.0's
RTL, benches, constraints and flow scripts stay as they are, so that ``make``
rebuilds its databases unchanged. The RTL and test change is a patch in
``eco/`` that ``make`` applies to a copy, and the layout change is a scripted
stage on release 2.0's final partition database
(``flow/oam_group/looam_eco.tcl``). The change is now part of the RTL itself,
and the ECO's patch, stage, configurations and make targets stand at release
2.1's commit, from which release 2.1 rebuilds.

Logic change
~~~~~~~~~~~~

In the RTL the sink's LOOAM next state, which a word without a basic OAM block
takes (a word with one gives 0), gains one factor, the limit's non-zero decode:

.. code-block:: systemverilog

   // release 2.0
   assign looam_next = state_current[19] || looam_count_next >= looam_limit;
   // release 2.1
   assign looam_next = looam_limit != 10'd0 && (state_current[19] || looam_count_next >= looam_limit);

The new state has two consumers in release 2.0's netlist. The sink state's
LOOAM bit (``state_result[19]``) and the LOOAM defect flop (``defects[1]``)
have the same next state, and synthesis keeps one flop for both,
``u_sink.defects[1]``, whose QN feeds the write-back, the forwarding and the
defect. The diagnostic capture (``u_regs.diag_data[19]``) takes the word's new
state when the path's word is in stage 4, and the current state for a read.
The flop's D is an AND3 of three terms: the basic OAM term (the QN of
``u_sink.basic_found_taken``, through buffers), the term that holds the old
state and the count compare, which ends the critical path of the sink's
context loop, and a third term from the forward select through the compare.
The capture takes the AND of the second and third terms once, for both of its
cases: a word's new state is that AND qualified by the basic OAM term, and a
read's current state is the current LOOAM bit ANDed with it, which the bit
implies. So the AND itself cannot be gated. The ECO gates the basic OAM term
instead, where it enters the AND3 and where it qualifies the capture's new
state (an AO21 input), with one AND2 whose other input is the decode. Both
consumers then take the new next state, a read still captures the current
state, and the critical term is left as it is.

The ten ``u_regs.cfg_looam_limit`` flops stand within 3 um of each other and
of ``defects[1]``, near (30, 86) um, and groups 41, 42, 49 and 50 lie around
them, 10 um to 17 um away. Like every register here the flops have only QN, so
a NAND2 of two QN nets is the OR of two limit bits, and an AND2 of two QN
nets their NOR. The four groups hold four NAND2 cells, so bits 8 and 9 take an
AND2 and an inverter. Eleven cells form the decode and gate the term:

.. list-table::
   :header-rows: 1

   * - cells
     - function
   * - NAND2x1, four
     - OR of limit bits 0 and 1, 2 and 3, 4 and 5, 6 and 7
   * - AND2x2 and INVx2
     - NOR of bits 8 and 9, and its inverse, their OR
   * - OR2x2, four
     - OR of bits 0 to 3, of bits 4 to 7, of bits 0 to 7, and of all ten
       bits (the decode)
   * - AND2x2, one
     - the basic OAM term AND the decode, onto the AND3 and the capture's AO21

A fifth NAND2 would have come from group 51, about 25 um from bits 8 and 9.
Their QN nets already carry five and six loads from SDFHx1 drivers, and a
trial route with that wire (run 044) put their slews at 118.4 ps and
121.7 ps at the slow corner with the grade, against the grade's 120 ps.

The decode is combinational from the limit's flops, so that it reads the
limit in the same stage-4 cycle as the compare. A decode held in a spare flop
would trail the limit by one cycle: after a write of 0, a word in the first
cycle would see a limit of 0 with the decode still 1 and set LOOAM, which the
new function forbids.

Each gate takes the free spare of its kind nearest the mean of the pins that
it connects, the NAND2 cells first, then the AND2 and the inverter of bits 8
and 9, then the OR2 cells in the order above, then the gating AND2. Every
gate after the NAND2 cells comes from the groups that give them, so that the
change takes as few tie nets as it can. No spare flop is used,
so the scan chains stay as they are. Equivalence (``equiv``) compares the
changed netlist with the synthesis of the patched RTL, and the RTL check
(``rtl``) with the patched RTL itself.

Timing
~~~~~~

In release 2.0's final partition (run 042), at the slow corner with the grade,
the flop's D has 86.4 ps of setup slack at the end of the critical term and
``diag_data[19]`` 42.6 ps. The basic OAM term leaves its flop and buffers
by about 320 ps and has more than 750 ps of setup slack at the AND3, so the
AND2 and about 26 um of wire there cost the loop nothing. The decode path
starts at the limit flops, passes four or five gates and has most of the
cycle. The limit flops' QN nets, driven by SDFHx1 cells, take the new wires,
so their slews are checked too. In run 044's final route, with extracted
parasitics and the grade, every path through the gating AND2 has 500.8 ps of
setup slack or more at the slow corner and 66.4 ps of hold slack at the fast
corner, every decode path more than 470 ps of setup slack, and the worst
limit QN slew is 99.6 ps. The critical term keeps 85.6 ps at ``defects[1]``
and 41.5 ps at ``diag_data[19]``. Run 044's first route gated the third term
(162.7 ps at ``defects[1]``, 95.9 ps at the capture before the change, 47.0
ps at the capture after it), which met timing but not equivalence, as above.
``signoff``'s timing at both corners and in both modes is the judge. A setup miss would move the gating to the consumers
of the LOOAM state, and a hold miss would take spare buffers. No limit or
margin changes.

Layout change and goals
~~~~~~~~~~~~~~~~~~~~~~~

The stage follows `Metal-only ECO`_: it moves only spare pins and pins onto
the changed nets and routes only those. The changed nets are the ten QN nets
of the limit flops, which gain a spare input each, the two nets of the basic
OAM term's buffer tree that lose the AND3's and the AO21's pins (one of them
gains the AND2's input), the eleven new output nets of the spare cells, and
the low tie net of each of the four groups, which loses the used spares'
inputs: 27 nets. The stage writes
its lists of changed nets and used spares, and stops if its count differs from
the one derived from the cells and groups that it used.
A held net that the route procedures free (DRT-1231, or a net that the
router's remaining violations name) counts among the nets rerouted, so it
fails the goal; such a run is a failed attempt with its cause, and the goal is
not raised to pass it. ``signoff/oam_group_eco.toml`` holds these goals:

.. list-table::
   :header-rows: 1

   * - figure
     - goal
   * - ``cells_moved``, ``cells_added``, ``cells_removed``, ``cells_resized``
     - 0
   * - ``nets_rerouted``
     - at most 27

The partition's pins and LEF stay as they are. The top keeps its database
and is streamed again with the new partition, and its timing views are
written again on the new partition's Liberty
(``signoff/oam_egress_eco.toml``, which keeps every kind and layer). After
the ECO the partition's spare check, given the stage's list, finds the 11
used gates and 757 free logic cells besides the 128 tie cells.

128-path derivative
-------------------

The derivative serves groups of up to 128 paths, the top of the accepted
range. It is built from the same RTL with ``PATHS`` = 128 and fills the four
128x64 SRAMs of each partition to their full depth. Its partition is
``oam_group128`` (``rtl/oam_group128.sv``, the standard partition with
``PATHS`` = 128) and its top is ``oam_egress128`` (``rtl/oam_egress128.sv``,
the standard top with ``PATHS`` = 128 and eight ``oam_group128`` partitions,
chosen by the define ``OAM_GROUP_MODULE`` in its design description). The
function is release 2.1's. The ports, clocks, modes, port budgets, grade and
layers are the standard part's, and so is every target: 1.0 GHz at the slow
corner with the grade, 52% starting utilization in a roughly square
partition, the long top with eight partitions in one row and channels no
wider than 12 um, 600 ps of insertion from the southwest corner pin (715 ps
through the divider) less the plan's 30 ps margin, 100 ps and 80 ps of skew,
the trunk share, the IR split of 0.4% and 1.6%, a latency of exactly 8 cycles
and one word a cycle. The interface specification gives what ``PATHS``
changes at the ports and registers.

Sizes
~~~~~

The first synthesis at ``PATHS`` = 128 (slow corner, before scan, release
2.1's RTL) against the standard partition's (release 2.0):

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
   * - clock gates
     - 174
     - 302
   * - cell area, SRAMs included
     - 5,953 um2
     - 7,911 um2
   * - instances after the scan swap, SRAMs included
     - 6,542 um2
     - 8,634 um2

The count lands on the plan's estimate of about 52,000 cells. The per-path
arrays double, but the 528-bit datapath, its pipeline and the SRAMs do not,
so the cells grow by 44% and the flops by 25%. Most of the new cells are the
row logic of the per-path arrays (defects, pending, one-second flags and both
report directions) and their 128-row selects: the register reads, the report
sender's round-robin search and its REI and RDI select, the incoming report
decode, and the source enable that stage 4 reads from its flops for the path
in the stage-3 register. That select stands in stage 4, so a ``PATH_CONFIG``
write keeps the cycles that the interface gives.

Partition
~~~~~~~~~

At 52% starting utilization the 8,634 um2 of instances need a core of
16,604 um2. The core is 128.84 by 128.79 um (2,386 sites by 477 rows, 52.03%)
on a die of 131.00 by 130.95 um, 1.08 um wider on each side for the pins. As in
the standard partition, the figure leaves out the spare cells, which the
floorplan adds after the tap cells (53.4% with them, against the standard
partition's 53.3%).
Every rule of the standard floorplan holds and is applied by the same
scripts, which find the SRAMs and ports by query:

- The sink SRAMs stack on the west edge (MY) and the source and carry SRAMs on
  the east edge (R0), with their pins facing the datapath. The stacks stand
  from 49.41 um to 117.7 um, 12 um below the core's top for the stage-1
  registers.
- ``rx_*`` and ``tx_*`` pins stand on the north and south edges at the
  standard 0.192 um pitch, so each stream's 536 pins span 102.7 um, inside
  the 105.1 um band between the two stacks and their keep-outs (128.8 um less
  two 8.36 um SRAMs, their 1.5 um halos and 2 um keep-outs). ``clk`` is at the
  centre of the south edge.
- The 122 control pins take the west edge on M4 from 1.08 um to 13.8 um,
  below the sink stack, and ``scan_out`` the east edge.
- Global placement aims at a density of 0.57, as in the standard partition.

Top
~~~

The top's outline is derived from the partition's LEF by the same floorplan
script as the standard top. Across, the die holds the west block (25 um,
snapped up to 25.92 um), the eight partitions at a pitch of 141.696 um (the
partition's width and a 10 um channel, snapped up to 1.728 um, so the
channels are 10.69 um), a 5 um east channel, and a core edge of 0.54 um on
each side: 0.54 + 25.92 + 7 x 141.696 + 131.004 + 5 - 0.54, snapped up to the
site, plus 1.08 um, gives 1,154.358 um. Up, it holds the spine (15 um,
snapped up to 15.12 um), the partition, the 6 um north strip and the edges:
0.54 + (15.12 + 130.95 + 6 - 0.54, snapped down to the row) + 0.54 gives
152.55 um. The die is 1,154.358 by 152.55 um (176,097 um2), against 1,016.766
by 135.81 um for the standard top, so the strip is 137.6 um longer. The
partitions' clock pins stand at 91.4 um to 1,083.3 um from the clock pin
along the spine.

Outlines
~~~~~~~~

These outlines join the derivative's limits at its RTL freeze as goals on
``die_area_um2``:

.. list-table::
   :header-rows: 1

   * - level
     - die
     - area
   * - ``oam_group128``
     - 131.004 by 130.950 um
     - 17,155 um2
   * - ``oam_egress128``
     - 1,154.358 by 152.550 um
     - 176,097 um2

Spare groups
~~~~~~~~~~~~

The spare groups keep the standard mix and layout. The partition places them
on a 10 by 10 grid (12.9 um apart across and up), because 8 by 8 would leave
16.1 um between groups and 9 by 9 14.3 um, beyond the 14 um reach that the
standard partition gives every site. That makes 100 groups, 1,400 cells and
about 159 um2. The grid's outer columns (7.5 um and 123.5 um) fall on the
SRAMs, and its rows from 46.2 um to 110.6 um on the stacks and their halos,
so 12 points lie on the stacks. Those groups move out of the stack as in the
standard partition (past the stack's end when the point lies within half a
pitch of it, else across to the first free site on the side that faces the
logic), so beside the stacks a site can lie up to about 14 um from a group.
The top keeps one group per unit, each at its unit's centre.

Power
~~~~~

The partition's power is estimated from release 1.2's measured 57.06 mW,
which is 34.06 mW for the four SRAMs (an estimate from their Liberty model
and the specification's 3 mW each) and 23 mW of logic: registers 10.58 mW,
clock network 5.07 mW and combinational logic 7.36 mW. Scaled by the
derivative's counts, the registers take 13.2 mW (flops), the clock network
about 6.6 mW (flops and gates) and the combinational logic 10.6 mW (cells),
about 30 mW of logic and 64.5 mW in all, with the four SRAMs unchanged. The logic's power density is then the
standard partition's (1.8 mW per 1,000 um2 of core), and the drop inside a
partition, which release 2.0 measures at 0.283%, is set by the local density
because the top's M7 straps feed the partition's M6 pins every 2.16 um. The
estimate is about 0.3%, against the partition's 0.4%, with the standard
grid. At the top, eight partitions at about 64 mW give about 525 mW over
176,097 um2, 2.98 mW per 1,000 um2 against the standard top's 3.37 (466 mW),
with the same 40 um bump grid per rail, so the estimate is about 1.0%
against the top's 1.6% (the standard top measures 1.122%). ``signoff``'s IR
check with the derivative's bumps is the judge at both levels.

Clock
~~~~~

The trunk keeps the standard topology, a balanced binary tree along the
spine rooted at the row's midpoint (587.4 um), so every partition pin is as
far from the clock pin as the farthest, about 1,083 um of trunk against 954
um. The repeater rules are the standard's (SLVT BUFx12f, at most 125 um
apart and 110 um before a branch point, a BUFx16f past 120 um), which the
60 ps slew at the slow corner sets. The derivative's run from the root to a
quarter point is 283 um and takes three repeaters, and the run from a quarter
point to an eighth point is 141.7 um and takes two.

Every insertion figure here is a late arrival at the slow corner with the
grade (cell delays 1.113 and wires 1.05 of nominal), read in flat timing from
the clock pin, as the project's insertion check reads it. The trunk's delay
is set by its length. The line characterization gives
0.357 ps/um for a repeated M6 line and 0.406 ps/um where each segment also
ends at a branch repeater, so 387 to 440 ps over 1,083 um. The standard trunk
reached the pins by 381.4 ps over 954 um (0.400 ps/um, run 033), which scales
to 433 ps. A wider trunk wire does not help, because the extraction rules hold
one width a layer, and M7 has about the same resistance as M6. The standard
partition tree reaches its flops 154.4 to 188.3 ps after its pin (release
2.0), and the derivative's tree spans a core 15% wider with 25% more flops.
The standard trunk and tree would therefore land the far partitions' flops
at about 620 to 630 ps, over the 600 ps target itself.

The insertion budget from the clock pin is split as follows:

.. list-table::
   :header-rows: 1

   * - share
     - standard part
     - derivative
   * - trunk, clock pin to partition pin
     - 381.4 ps (run 033)
     - 400 ps (0.369 ps/um over 1,083 um)
   * - partition tree, pin to latest flop
     - 188.6 ps (188.3 ps in release 2.0)
     - 170 ps
   * - margin
     - 30 ps
     - 30 ps
   * - total
     - 600 ps
     - 600 ps

No figure yet stands behind this split. The fastest line that the
characterization gives reaches the farthest pin in 386.7 ps, which leaves
13.3 ps for the three branch levels and the pin's stub, where the standard
trunk spent 40.8 ps on them, and the tree share needs about 20 to 27 ps less
than the standard tree over a larger core with 302 gates. The first clock
tree of each level is therefore measured (insertion and skew from the clock
pin, flat) before routing, and the budget and the redesign follow from those
figures. The candidates are narrower channels (6 um in place of 10.69 um
shortens the far pin's trunk by 32.8 um, about 12 ps), branch points at the
ends of single-load segments, and fewer levels between the partition's pin
and its clock gates. Moving the partition's clock pin towards its centre
would hand the tree's first level to the trunk; the split is then taken at
the partition's first clock buffer, and the ``rx`` hold budget below is
derived again for the new pin, because it rests on the trunk's arrival at
the pin. A target that the rebuilt trunk and tree still miss stands in the
pending list with its figure. The skew targets (80 ps in a partition, 100 ps
over the block) and the divider rule (AXI flops within 50 ps of the core
flops' mean and within 715 ps of the pin) stay.

The first trees (run 047, placement parasitics at the slow corner) miss both
shares. The standard partition tree on ``oam_group128`` reaches its sinks
185 to 229 ps after its pin, and the standard trunk script needs 13
repeaters on the longer strip, where the standard top has 10, because each
branch run is just longer than a whole number of repeater spans (141.7 um
against 125 um, 253 um against two spans of 110 um). The trunk reaches the
partition pins at a mean of 478.5 ps. The next trunk therefore sets its
branch points at the ends of full spans, so that the stage count falls back
towards the 9 or 10 that 1,083 um need, and the next partition tree has fewer
stages between its pin and its gates. Run 048 gives the routed figures.

Ingress hold
~~~~~~~~~~~~

The ``rx`` inputs keep 15 ps of hold at the partition pins out of the 50 ps
outside the top, which covers a trunk that reaches the pins by up to 420 ps
(`Sizes and margins`_). The 7.3% is the late derate's share of the late
arrival itself, so it is not counted twice. At 433 ps the trunk's late
derate (31.6 ps) and the 4.3 ps spread take 35.9 ps, 0.9 ps more than the
budget leaves, so flat timing of the derivative's ``rx`` hold paths is
checked, and the partition's ``rx`` hold budget drops to 14 ps if they
miss.

Derivative RTL freeze
~~~~~~~~~~~~~~~~~~~~~

The derivative's RTL is frozen at commit 06d7c34, with the outlines given
under `Outlines`_ (``oam_group128`` 131.004 by 130.95 um, ``oam_egress128``
1,154.358 by 152.55 um). That commit adds one change to release 2.1's RTL
for the larger arrays: a status write's row select is decoded from the
request port and registered with the request, so that the alarm's OR over
128 rows no longer starts behind the offset decode (-22.0 ps placed before,
+1.7 ps after, run 046), with no cycle changed at the ports or registers.
The first full pass (run 048) calls for no further RTL change: its misses
are in the clock trees, the repair of one data net and the top's balance.
After the freeze an RTL change needs a reason from a report, a review or a
failing test, written in its commit and run record.
