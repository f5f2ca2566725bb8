Vryburg-RMM interface
=====================

The block ``rmm`` has three functional interfaces: an AXI4-Stream input of coded blocks on the
west edge (``clk_core``), an AXI4-Stream output of I/Q resource elements on the east edge
(``clk_mod``), and an AHB-Lite slave for configuration and status on the north edge
(``hclk``). Both streams follow the AXI4-Stream protocol specification and the slave follows
the AMBA AHB-Lite protocol specification, so their ordinary handshake rules are not repeated
here.

Ports
-----

Budgets are the external delays that the constraints apply against the mean clock arrival at
the port registers. The internal time left is given in the specification's timing budget.

.. list-table::
   :header-rows: 1
   :widths: 22 7 7 11 17 36

   * - Port
     - Dir
     - Width
     - Clock
     - Budget
     - Use
   * - ``clk_core``
     - in
     - 1
     -
     -
     - Core clock, 1.125 GHz
   * - ``clk_mod``
     - in
     - 1
     -
     -
     - Modulator clock, 983.04 MHz
   * - ``hclk``
     - in
     - 1
     -
     -
     - Fabric clock, 250 MHz
   * - ``rst_core_n``
     - in
     - 1
     - async
     -
     - Core reset, active low, at least 16 ns
   * - ``rst_mod_n``
     - in
     - 1
     - async
     -
     - Modulator-side reset, active low, at least 16 ns
   * - ``hresetn``
     - in
     - 1
     - ``hclk``
     - 2.0 ns in
     - AHB-Lite reset, active low, released on an ``hclk`` edge, at least 16 ns
   * - ``s_axis_tdata``
     - in
     - 48
     - ``clk_core``
     - 355 ps in
     - 16 positions of each encoder stream
   * - ``s_axis_tuser``
     - in
     - 48
     - ``clk_core``
     - 355 ps in
     - Block fields
   * - ``s_axis_tlast``
     - in
     - 1
     - ``clk_core``
     - 355 ps in
     - Last beat of a block
   * - ``s_axis_tvalid``
     - in
     - 1
     - ``clk_core``
     - 355 ps in
     -
   * - ``s_axis_tready``
     - out
     - 1
     - ``clk_core``
     - 400 ps out
     - Flop ANDed with the core reset synchronizer output
   * - ``m_axis_tdata``
     - out
     - 48
     - ``clk_mod``
     - 510 ps out
     - {tag, Q, I}
   * - ``m_axis_tlast``
     - out
     - 1
     - ``clk_mod``
     - 510 ps out
     - Last data RE of a code block
   * - ``m_axis_tvalid``
     - out
     - 1
     - ``clk_mod``
     - 510 ps out
     - Flop ANDed with the ``clk_mod`` reset synchronizer output
   * - ``m_axis_tready``
     - in
     - 1
     - ``clk_mod``
     - 460 ps in
     - Drives the output register's load enable directly
   * - ``ahb_sel``, ``ahb_write``, ``ahb_ready``
     - in
     - 1
     - ``hclk``
     - 2.0 ns in
     - HSELx, HWRITE, HREADY
   * - ``ahb_addr``
     - in
     - 12
     - ``hclk``
     - 2.0 ns in
     - Byte address
   * - ``ahb_trans``
     - in
     - 2
     - ``hclk``
     - 2.0 ns in
     - HTRANS
   * - ``ahb_size``, ``ahb_burst``
     - in
     - 3
     - ``hclk``
     - 2.0 ns in
     - HSIZE, HBURST (ignored)
   * - ``ahb_prot``
     - in
     - 4
     - ``hclk``
     - 2.0 ns in
     - HPROT (ignored)
   * - ``ahb_wdata``
     - in
     - 32
     - ``hclk``
     - 2.0 ns in
     - HWDATA
   * - ``ahb_readyout``
     - out
     - 1
     - ``hclk``
     - 2.2 ns out
     - HREADYOUT
   * - ``ahb_rdata``
     - out
     - 32
     - ``hclk``
     - 2.2 ns out
     - HRDATA
   * - ``ahb_resp``
     - out
     - 1
     - ``hclk``
     - 2.2 ns out
     - HRESP, 0 OKAY, 1 ERROR
   * - ``test_mode``, ``scan_en``
     - in
     - 1
     -
     - 2.0 ns in (shift)
     - 0 in functional mode, 1 in scan shift
   * - ``scan_in``
     - in
     - 8
     - per chain
     - 2.0 ns in (shift)
     - Chains 0 to 5 on ``clk_core``, 6 on ``clk_mod``, 7 on ``hclk``
   * - ``scan_out``
     - out
     - 8
     - per chain
     - 2.0 ns out (shift)
     - As ``scan_in``

In scan shift every clock runs at 100 MHz and every port has 2.0 ns in and out.

West input
----------

A beat carries 16 consecutive positions of each of the three encoder streams d0, d1 and d2 of
one block, and a block of K bits takes ceil((K + 4) / 16) beats.

.. list-table::
   :header-rows: 1

   * - ``s_axis_tdata`` bits
     - Content
   * - [15:0]
     - d0, bit i is position 16 b + i of beat b
   * - [31:16]
     - d1, same order
   * - [47:32]
     - d2, same order

Positions at or beyond K + 4 in the last beat are ignored, and so are positions 0 to F - 1 of
d0 and d1, which are the filler bits.

.. list-table::
   :header-rows: 1
   :widths: 14 14 72

   * - ``s_axis_tuser`` bits
     - Field
     - Range and meaning
   * - [5:0]
     - carrier
     - 0 to 63
   * - [18:6]
     - K
     - One of the 188 sizes of 3GPP TS 36.212, Table 5.1.3-3, 40 to 6144
   * - [24:19]
     - F
     - Filler bits, below the table step at K (8 for K up to 512, 16 up to 1024, 32 up to
       2048, 64 above)
   * - [41:25]
     - E
     - Output bits of the block, 1 to 131,071, a multiple of Qm of the block's modulation
   * - [43:42]
     - rv
     - Redundancy version 0 to 3
   * - [44]
     - first
     - First code block of a transport block. The scrambler restarts from ``c_init``, and a new
       ``c_init`` and modulation take effect.
   * - [45]
     - last
     - Last code block of a transport block, carried to the tag
   * - [47:46]
     - reserved
     - Send 0, ignored

TUSER must be constant over a block. The ingest samples it on the block's first beat. The
ingest counts the block's beats from K. An ``s_axis_tlast`` on any other beat, or a missing one,
sets the sticky framing error and changes nothing else, so the block still ends on its counted
beat. The flag is set as the ingest takes the beat out of its input buffer, so for a block's
first two beats, which can wait there, it can be set microseconds after they were accepted.

The port takes up to two beats into an input buffer, and ``s_axis_tready`` is then low while no
region of the circular buffer is free, while the ingest still writes out the previous block, and
while one of its bank write queues is full. In the first two cases the buffer holds the first
two beats of the next block. ``s_axis_tready`` is also low while the core is in reset. Every
beat that the port has accepted counts for its carrier as loading (STATUS RESULT0[3] and
CONFIGURE's idle test) from the edge that accepts it.

The modulation of a block is the carrier's configured modulation for a block with first = 1,
and the running codeword's modulation otherwise. E must be a multiple of its Qm (2, 4, 6 or 8).
A value of K, F or E outside these rules is not allowed, and the outcome is not specified.

East output
-----------

Each beat is one resource element, data or reference.

.. list-table::
   :header-rows: 1

   * - Field
     - Content
   * - ``m_axis_tdata[15:0]``
     - I, 16-bit two's complement
   * - ``m_axis_tdata[31:16]``
     - Q, 16-bit two's complement
   * - ``m_axis_tdata[47:32]``
     - Tag, below
   * - ``m_axis_tlast``
     - Last data RE of a code block

.. list-table::
   :header-rows: 1

   * - Tag bits
     - Content
   * - [5:0]
     - Carrier
   * - [6]
     - Reference RE
   * - [7]
     - First RE of an OFDM symbol (RE position j = 0), data or reference
   * - [8]
     - First data RE of a code block
   * - [9]
     - Last data RE of a transport block
   * - [11:10]
     - Modulation code of a data RE (0 QPSK, 1 16QAM, 2 64QAM, 3 256QAM), 0 on a reference RE.
       Since release 1.2; 0 in releases 1.0 and 1.1
   * - [15:12]
     - 0

A reference RE has tag bits 8 to 11 at 0, ``m_axis_tlast`` at 0, and I = Q = scale >> 1. A data
RE has I = sign x ((magnitude x scale) >> 1), and Q alike, where sign and magnitude are those of
the level of 3GPP TS 36.211, section 7.1, as given in the specification.

Order. Within a carrier, REs leave in the order of that carrier's blocks, and within a block in
the order of bit selection, with reference REs at their comb positions. Across carriers the
order is free. In practice carriers are interleaved a grid word (up to 8 data REs and their
reference REs) at a time, round robin among the carriers that have a complete word, and the
tag tells them apart. A block for a carrier whose segment length is 0 produces no REs.

``m_axis_tvalid`` stays high with the same beat until ``m_axis_tready`` is high. With
``m_axis_tready`` held high the port can send one beat in every ``clk_mod`` cycle.

Host interface
--------------

The slave takes a transfer when ``ahb_sel``, ``ahb_trans[1]`` (NONSEQ or SEQ) and ``ahb_ready``
are all high. IDLE and BUSY transfers are ignored, every beat of a burst is taken as a single
transfer, and ``ahb_prot`` is ignored. Only word transfers (``ahb_size`` = 2) are served, at
the word selected by ``ahb_addr[11:2]``.

* Every transfer completes with no wait state and an OKAY response, except those below.
* A transfer of any other size, read or write, gets an ERROR response and changes nothing.
* A write to COMMAND while a command is busy, or while the core is in reset, gets an ERROR
  response and changes nothing.
* An ERROR response takes two cycles, the first with ``ahb_readyout`` low and the second with
  it high, ``ahb_resp`` high in both.
* A read of an unmapped word returns 0. A write to an unmapped word or a read-only register is
  ignored. Both get OKAY.

Register map
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 14 10 12 50

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 0x000
     - ID
     - RO
     - 0x524D4D30
     - Block identity, below
   * - 0x004
     - STATUS
     - RO
     - 0 in bits 3:1
     - Below. Bit 0 follows the core reset and is not reset by ``hresetn``. It falls within three
       ``hclk`` cycles of the release of ``rst_core_n``. Bit 4 has no reset of its own.
   * - 0x008
     - SCRATCH
     - RW
     - 0
     - Host scratch, ``hclk`` side only
   * - 0x010
     - COMMAND
     - RW
     - 0 (core reset)
     - [3:0] opcode, [13:8] carrier. A write starts a command. A read returns the opcode and
       carrier of the last accepted write, other bits 0.
   * - 0x014 to 0x020
     - DATA0 to DATA3
     - RW
     - 0 (core reset)
     - Operands. A write is ignored (OKAY) while a command is busy, because the core reads the
       operands without a synchronizer, and while STATUS[0] reads 1.
   * - 0x024 to 0x030
     - RESULT0 to RESULT3
     - RO
     - 0
     - Results, loaded when a command completes

COMMAND and DATA0 to DATA3 are reset by ``rst_core_n``, through its synchronizer on ``hclk``,
not by ``hresetn``, because the core reads them without a synchronizer. The other registers are
reset by ``hresetn``, except STATUS bits 0 and 4.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - STATUS bit
     - Meaning
   * - [0]
     - Core in reset, as seen on ``hclk`` through a two-flop synchronizer
   * - [1]
     - Command busy, from the COMMAND write until the handshake has returned to idle
   * - [2]
     - The last completed command was refused (its RESULT3[30]), a CONFIGURE refused or an
       unknown opcode
   * - [3]
     - Framing error, the sticky flag of the core as reported with the last completed command
   * - [4]
     - Framing error as the core's sticky flag stands now, seen on ``hclk`` through a two-flop
       synchronizer and shown only while the core runs. Reads 0 in releases before 1.4
   * - [31:5]
     - 0

STATUS[3] is refreshed only when a command completes. STATUS[4] follows the core's flag within
three ``hclk`` cycles without a command, so firmware that cannot issue one (a fault handler, for
example) reads it there. It falls after a CLEAR command as the flag does, and reads 0 in every
read in which STATUS[0] reads 1. On releases before 1.4, issue any command (a STATUS command,
for example) and read STATUS[3] once it is no longer busy.

ID[31:8] reads 0x524D4D and ID[7:0] is the revision: bits [7:4] count the base-layer revisions
and bits [3:0] the metal revisions of that base. Release 1.5 is base revision 3, metal revision
0, and reads 0x524D4D30. Earlier releases read 0x524D4D01 (1.1 and 1.2), 0x524D4D20 (1.3) and
0x524D4D21 (1.4, a metal-only change of 1.3). Each revision bit comes from a
tie cell of its own with a tie of the other value beside it, so a metal-only release sets the
byte without new base layers.

Commands
~~~~~~~~

A command is started by writing the operands to DATA0 to DATA3 and then the opcode and carrier
to COMMAND. The request crosses to ``clk_core`` through a four-phase handshake with the
operands held still. The core executes the command in one cycle, loads the results, and
acknowledges. RESULT0 to RESULT3 are loaded on ``hclk`` when the acknowledge arrives, and
STATUS[1] falls once the handshake has returned to idle. The host polls STATUS[1] and then
reads the results. A command is busy for about seven ``hclk`` cycles, most of them spent in
the synchronizers.

.. list-table::
   :header-rows: 1
   :widths: 8 14 78

   * - Opcode
     - Name
     - Action
   * - 1
     - CONFIGURE
     - Set the carrier's configuration from DATA0 to DATA3 (below)
   * - 2
     - STATUS
     - Report the carrier's state
   * - 3
     - SNAPSHOT
     - Capture the two core counters in one core cycle
   * - 4
     - CLEAR
     - Clear the sticky framing error
   * - 0, 5 to 15
     -
     - No action, reported as refused

CONFIGURE operands (other bits are ignored):

.. list-table::
   :header-rows: 1
   :widths: 16 20 64

   * - Bits
     - Field
     - Range
   * - DATA0[30:0]
     - ``c_init``
     - Scrambler initialization, 3GPP TS 36.211, section 7.2
   * - DATA1[1:0]
     - modulation
     - 0 QPSK, 1 16QAM, 2 64QAM, 3 256QAM
   * - DATA1[27:16]
     - scale
     - 0 to 4095, unsigned
   * - DATA2[9:0]
     - segment offset
     - First grid word of the carrier's segment, 0 to 1023
   * - DATA2[26:16]
     - segment length
     - 0, or 10 to 1024 words, with offset + length at most 1024
   * - DATA3[11:0]
     - symbol length
     - REs per OFDM symbol, 1 to 4095
   * - DATA3[15:12]
     - rs spacing
     - 0 for no comb, or 2 to 15
   * - DATA3[19:16]
     - rs offset
     - Below the rs spacing

Results (words and bits not listed are 0):

.. list-table::
   :header-rows: 1
   :widths: 16 24 60

   * - Opcode
     - Field
     - Meaning
   * - CONFIGURE
     - RESULT0[0]
     - Refused: the carrier was not idle, so segment, symbol length and comb were kept
   * - STATUS
     - RESULT0[1]
     - Active: a block of the carrier waits in the block table, is in a slot, or has its
       scrambler state still to be written back
   * - STATUS
     - RESULT0[2]
     - Data: labels of the carrier are in the grid writer, the grid segment or the readout's
       word buffer
   * - STATUS
     - RESULT0[3]
     - Loading: the ingest holds an accepted beat of the carrier or is writing its block
       (section West input)
   * - STATUS
     - RESULT0[4]
     - Idle: none of bits 1 to 3
   * - SNAPSHOT
     - RESULT0
     - Core cycles since the core reset, 32 bits, wrapping
   * - SNAPSHOT
     - RESULT1
     - Data labels written by the grid writer since the core reset, 32 bits, wrapping. Labels
       of a carrier whose segment length is 0 are counted too.
   * - unknown
     - RESULT0[0]
     - 1
   * - any
     - RESULT3[30]
     - Refused (a refused CONFIGURE or an unknown opcode)
   * - any
     - RESULT3[31]
     - The core's framing flag after the command, copied into STATUS[3]

A carrier is idle when none of the STATUS bits 1 to 3 is set. Up to 22 of its REs can still
leave after it reads idle: 5 in the readout's output stages, 16 in the FIFO and 1 in the output
register. The counters run at 1.125 GHz, so ``cycles`` wraps every 3.8 s and differences are
taken modulo 2^32.

When configuration takes effect
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 26 37 37

   * - Field
     - Carrier busy
     - Carrier idle
   * - ``c_init``, modulation
     - Stored. Used from the carrier's next block with first = 1 that starts in a slot after
       the command completes, whether that slot kept the carrier or not. Blocks already taken, and
       blocks with first = 0, run on with the old values.
     - Stored, used from the next block with first = 1
   * - scale
     - Stored. Applies to every grid word the readout fetches after the command completes.
       Up to three words of the carrier already fetched, and its REs already in the readout's
       output stages, the FIFO or the output register, keep the old scale.
     - Stored, applies from the carrier's next block. REs that leave after the idle report
       keep the old scale.
   * - segment offset and length, symbol length, rs spacing and offset
     - Kept unchanged, RESULT0[0] = 1
     - Applied
   * - Pointers and RE position
     - Unchanged
     - Every accepted CONFIGURE of an idle carrier restarts its grid write and read pointers,
       its fill count, its RE position j and its comb phase at 0, even when the segment is
       unchanged

A block with first = 1 that starts while the command is still in flight may use either the
old or the new ``c_init`` and modulation. The host changes the segment, symbol length or comb of a
carrier only once STATUS reports it idle, and must keep its blocks back until the command has
completed.

Host rules
~~~~~~~~~~

* After a core reset every carrier's configuration is 0, which means a segment length of 0.
  Configure each carrier while it is idle before sending its first block.
* Segments of different carriers must not overlap. The block does not check this.
* A segment length of 1 to 9 words is not allowed. A slot stops starting turns while fewer than
  10 words of its carrier's segment are free, so such a segment would stall its slot for good.
* A rs spacing of 1 is not allowed, since it would leave no room for data REs, and the rs
  offset must be below the spacing.
* A comb on a symbol length of 1 needs a rs offset other than 0.
* Only one command can be busy at a time. Poll STATUS[1] before writing DATA or COMMAND.

Resets
------

Each reset must be held low for at least 16 ns. The effect of each reset alone, as seen at the
ports:

.. list-table::
   :header-rows: 1
   :widths: 12 30 30 28

   * - Reset
     - While asserted
     - After release
     - First cycle after release
   * - ``rst_core_n``
     - ``s_axis_tready`` falls with ``rst_core_n``, so no beat is accepted. A block cut off by
       the reset is lost. The output FIFO is not reset by ``rst_core_n``, so the REs already
       in it and in the output register still leave, at most 17, and a beat already offered
       stays until it is accepted. On the host port STATUS[0] reads 1
       within three ``hclk`` cycles, a command in flight is abandoned (STATUS[1] falls and the
       RESULT registers keep their values), COMMAND and DATA0 to DATA3 are cleared, a COMMAND
       write gets ERROR, a DATA write is ignored, and every other access is served. STATUS[4]
       reads 0 in every read in which STATUS[0] reads 1, and can fall one ``hclk`` cycle before
       STATUS[0] rises.
     - Every carrier's configuration is 0, no carrier has saved scrambler state, the counters
       and the framing flag are 0, and all three regions are free. The host reconfigures each
       carrier while idle. Each carrier's first block starts a new codeword with the
       configured ``c_init`` and modulation, even if its first flag is 0. The encoder restarts
       at a block's first beat.
     - ``s_axis_tready`` is still low for the two ``clk_core`` cycles of the reset
       synchronizer, and a beat offered then waits and is taken afterwards. STATUS[0] reads 1,
       a COMMAND write gets ERROR and a DATA write is ignored until the release has passed the
       ``hclk`` synchronizer, within three ``hclk`` cycles.
   * - ``rst_mod_n``
     - ``m_axis_tvalid`` falls with ``rst_mod_n``. The beats in the FIFO and the output
       register are lost, at most 17. The readout holds its next RE because the FIFO reports
       full, the grid segments fill, and the slots and then ``s_axis_tready`` stall. The host
       port is not affected.
     - The FIFO read side leaves reset two ``clk_mod`` edges after release and the write side
       after that. The east stream resumes with the RE the readout held, so no RE is sent
       twice. The tag's symbol-start bit lets the modulator realign.
     - ``m_axis_tvalid`` is low, and ``m_axis_tready`` has no effect.
   * - ``hresetn``
     - SCRATCH, the RESULT registers and STATUS bits 1 to 3 return to 0, and no transfer is
       taken. COMMAND and DATA0 to DATA3 keep their values and STATUS[0] keeps following the
       core reset. STATUS[4] keeps showing the core's framing flag, which ``hresetn`` does not
       clear, so a read just after ``hresetn`` alone can give STATUS[4] at 1 with STATUS[3]
       at 0. ``ahb_readyout`` is high. The core side of the handshake is held in reset, so a
       command in flight is abandoned. It may have executed already, in which case it ran
       exactly as written and its result is lost. Whatever the phase of the assertion, a
       written command runs exactly as written or not at all. An assertion inside the setup
       window of an ``hclk`` edge can still let a transfer be taken at that edge. Its data
       phase then ends in reset: a write to COMMAND or DATA0 to DATA3 stores its value as it
       would outside reset but starts no command, a write to SCRATCH is lost, and a transfer
       that the port refuses holds ``ahb_readyout`` low for that cycle and loses the second
       cycle of its ERROR response. The streams and the carrier configuration are not affected.
     - Transfers are served at once, since ``hresetn`` has no synchronizer.
     - A transfer in the first ``hclk`` cycle is accepted and gets OKAY, a write to COMMAND
       included, because the core-reset synchronizer on ``hclk`` is not reset by ``hresetn``.

When all three resets are asserted together, each part behaves as above, and the block leaves
reset with every carrier unconfigured.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Requests
     - Outcome
   * - CONFIGURE of a carrier whose block is in a slot
     - Segment, symbol length and comb are refused (RESULT0[0] = 1). ``c_init``, modulation and
       scale are stored and take effect as in the table above. The block in the slot runs on
       with the state it was offered.
   * - CONFIGURE and a first beat of the same carrier around the same cycle
     - Order free. The idle test is made in the cycle the core executes the command, and
       RESULT0[0] reports which way it went. A block loaded after an accepted change is written
       with the new segment.
   * - Two commands
     - Cannot meet. A COMMAND write while busy gets ERROR.
   * - DATA write while a command is busy
     - Ignored with OKAY. The running command keeps its operands.
   * - CLEAR and a new framing error in the same core cycle
     - The new error wins, and RESULT3[31] reports it.
   * - SNAPSHOT
     - Both counters are taken in the same core cycle.
   * - Ingest write and reader read on one circular-buffer bank
     - The reader wins. The ingest's request is held until a cycle in which the reader does
       not use that bank. They never address the same word, because the reader reads only
       regions whose descriptor was posted and the ingest writes only free regions.
   * - Read-modify-write of a head word (R of 64 and more)
     - The ingest's requests to one bank leave its queue in order. The read of the word is
       issued after the early write of that word and the merged write follows the read data,
       with no other write to the word between them. The reader never reads a region that is
       loading.
   * - Two slots offered the same block
     - Slots take turns in alternate cycles, so they never take in the same cycle. The slot
       that ends its block first takes it, and the block leaves the other slot's offer in the
       next cycle.
   * - Host update and a carrier's write-back
     - Cannot meet on one word. The configuration is held in the carrier table, and the
       sequencer is the only writer of the context memory.
   * - Context read and write-back on the context port
     - The read goes first and the write-back waits in its register. A read for the carrier
       in the register takes the register's content. When a new final state arrives with the
       register still full, the write goes first, so no state is lost.
   * - Grid writer and readout on one grid bank
     - The writer wins. The readout's request is held until granted.
   * - Grid writer and readout on one segment
     - The readout reads only complete words counted in the fill, and the writer writes only
       free words, so they never meet on one word.
   * - Output FIFO full
     - The readout holds its next RE, nothing is lost. The grid segments fill, the slots stall
       and then the west port stalls.
   * - Output FIFO empty
     - ``m_axis_tvalid`` falls after the last beat is accepted.
   * - AHB access while the core is in reset
     - A COMMAND write gets ERROR. Every other access gets OKAY, and a DATA write is ignored.
   * - A reset in mid-transfer
     - See the reset table. No port accepts or offers a transfer while the logic behind it is
       in reset. The stream ports hold this from the first edge of the reset, and the host
       port from the first ``hclk`` edge whose setup time the ``hresetn`` assertion meets.
