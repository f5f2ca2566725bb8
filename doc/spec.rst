Vryburg-RMM specification
=========================

Vryburg-RMM is the rate-matching and resource-grid slice of a broadcast exciter. Coded blocks
from the turbo encoder enter on the west edge. They are sub-block interleaved into a circular
buffer, read from the redundancy-version offset with the NULL positions skipped, scrambled per
carrier, and staged as 16-bit labels in a resource grid. The grid is read out on the east edge
as scaled I/Q with the reference-signal comb inserted. The slice serves up to 64 carriers whose
resource-element rates sum to at most 0.9 G per second.

We close the block as one flat level, ``rmm``, on ASAP7 at 1.125 GHz, with a planned clock-skew
schedule on the SRAM paths. The port-level behaviour, the registers and the commands are given
in the interface specification.

Data flow
---------

The data path runs west to east through these units. Every unit is one module, and the
instance names are the ones the flow scripts search for.

.. list-table::
   :header-rows: 1
   :widths: 16 20 18 46

   * - Unit
     - Module
     - Instance
     - Job
   * - Ingest
     - ``rmm_ingest``
     - ``u_ingest``
     - AXI4-Stream slave, TUSER decode, sub-block interleave on write, region allocation,
       block descriptor to the sequencer
   * - Circular buffer
     - ``rmm_ram_256x64`` (4)
     - ``u_cbuf_bank0`` to ``3``
     - 1024 words of 64 bits in three regions of 341 words
   * - Sequencer
     - ``rmm_sequencer``
     - ``u_sequencer``
     - Block table, context prefetch and write-back, offers to the two reader slots, core
       counters
   * - Context memory
     - ``rmm_ram_64x256``
     - ``u_context_ram``
     - Scrambler state and modulation of each carrier between blocks of a codeword
   * - Reader
     - ``rmm_reader``
     - ``u_reader``
     - Slots A and B, the read-position loop, the window read and the compactor
   * - Scrambler
     - ``rmm_scrambler``
     - ``u_scrambler``
     - Gold sequence per slot, 8 bits per turn
   * - Grid writer
     - ``rmm_grid_writer``
     - ``u_grid_writer``
     - Bits to labels, labels to 128-bit grid words, segment write pointers and slot stall
   * - Resource grid
     - ``rmm_ram_256x128`` (4)
     - ``u_grid_bank0`` to ``3``
     - 1024 words of 8 labels, shared out as one ring segment per carrier
   * - Readout
     - ``rmm_readout``
     - ``u_readout``
     - Round-robin word fetch, reference comb, mapping, scaling and the tag
   * - Output FIFO
     - ``rmm_async_fifo``
     - ``u_fifo``
     - 16 entries from ``clk_core`` to ``clk_mod`` and the east output register
   * - Carrier table
     - ``rmm_carrier_table``
     - ``u_carrier_table``
     - Per-carrier configuration in flops, core side of the host commands
   * - Host registers
     - ``rmm_ahb_regs``
     - ``u_ahb``
     - AHB-Lite slave on ``hclk`` and the host side of the command handshake

SRAMs, clock gates and synchronizers sit behind the wrappers ``rmm_ram_256x64``,
``rmm_ram_256x128``, ``rmm_ram_64x256``, ``rmm_clock_gate``, ``rmm_sync`` and
``rmm_reset_sync``. Each SRAM wrapper registers every macro input and captures the macro output
in a register, so a request in cycle t gives read data in cycle t+3.

In short, a block moves like this:

* The ingest takes 16 positions of each of the three encoder streams per beat and writes the
  block into a free region in circular-buffer order w, with a copy of the first 64 bits after
  the end. When every word is written it posts a descriptor (carrier, region, K, F, E, rv and
  the codeword flags).
* The sequencer offers the block to a reader slot together with the carrier's scrambler state.
* The slot reads 8 valid bits per turn from the region, starting at k0 and skipping the NULL
  positions, until E bits are out. The two slots take turns in alternate cycles.
* The scrambler adds the carrier's Gold sequence. The grid writer forms labels of Qm bits and
  writes them, 8 to a word, into the carrier's grid segment.
* The readout fetches complete words from any segment, inserts the reference REs, maps each
  label to I and Q, scales them and adds the tag. The FIFO carries the REs to ``clk_mod``.

Clocks, modes and resets
------------------------

.. list-table::
   :header-rows: 1
   :widths: 12 18 16 14 18 22

   * - Clock
     - Source
     - Functional period
     - Shift period
     - Setup / hold uncertainty
     - Drives
   * - ``clk_core``
     - Chip core PLL
     - 888.889 ps
     - 10 ns
     - 25 / 8 ps
     - All data-path logic, the carrier table and all nine SRAMs
   * - ``clk_mod``
     - Modulator PLL
     - 1017.253 ps
     - 10 ns
     - 25 / 8 ps
     - FIFO read side and the east output register
   * - ``hclk``
     - Fabric
     - 4.0 ns
     - 10 ns
     - 100 / 8 ps
     - AHB-Lite slave and the host side of the command handshake

The three clocks are asynchronous to each other in both modes. There are two modes, ``func``
and ``shift``. In ``shift`` the tester drives each clock on its own port at 100 MHz, and
``test_mode`` and ``scan_en`` are both 1. In ``func`` both are 0. ``test_mode`` forces the
outputs of the reset synchronizers inactive and the test enable of any clock gate on.

Every register outside the reset synchronizers has a synchronous reset, or none, so that every
functional flop maps to a scan flop (ASAP7 has no scan flop with an asynchronous reset).

Reset structure
~~~~~~~~~~~~~~~

* ``rst_core_n`` enters ``u_core_reset_sync``, which asserts at once and releases two
  ``clk_core`` edges after the pin rises. Its output resets the whole core domain. The pin
  level is also synchronized into ``hclk`` by a two-flop synchronizer, which asserts and
  releases in that domain.
* ``rst_mod_n`` enters ``u_mod_reset_sync`` in the same way and resets the FIFO read side and
  the east output register. Its level is synchronized into ``clk_core``.
* ``hresetn`` is the AHB-Lite reset. It may be asserted at any time (AMBA 3 AHB-Lite Protocol
  Specification, section Reset), and the fabric releases it synchronously to ``hclk``, so it is
  used directly in the ``hclk`` domain and timed as an ``hclk`` input. A synchronizer there
  would lose the first transfer after release. Its level is synchronized into ``clk_core`` to
  reset the core side of the command handshake.
* ``hresetn`` does not reach COMMAND and DATA0 to DATA3, which the core reads without a
  synchronizer. They are cleared by the core reset as ``hclk`` sees it (``core_reset_hclk``),
  while the handshake is held in reset on both sides. At the edge that ends a COMMAND write,
  ``cmd_req`` alone then decides between the written command and none, so after any assertion
  of ``hresetn`` the core has executed a command exactly as written or not at all. An
  assertion inside the setup window of an ``hclk`` edge can still let the transfer at that
  edge be taken, because one flop (``active_q``) decides. Its data phase then ends in reset,
  with the outcome given in the interface specification (section Resets).
* ``s_axis_tready`` is the ANDed output of a flop and the core reset synchronizer output, and
  ``m_axis_tvalid`` is ANDed with the ``clk_mod`` one. Both synchronizer outputs fall
  asynchronously with the pin, so no handshake can complete on the first edge of a reset.

A reset of one domain alone
~~~~~~~~~~~~~~~~~~~~~~~~~~~

No reset leaves a crossing half reset. The port-level outcome of each case is tabulated in the
interface specification. In summary:

* ``rst_core_n`` clears the ingest, sequencer, reader, scrambler, grid writer, readout and the
  carrier table, including every carrier's configuration. SRAM contents stay but are never
  read again before they are rewritten. The output FIFO is not touched, because an
  asynchronously asserted reset on its push enable could split a pointer update. The REs
  already queued still leave, and a beat already offered stays until it is accepted. On the
  host side the handshake flops are held in reset, COMMAND and DATA0 to DATA3 are cleared, a
  command in flight is abandoned, and a write to COMMAND gets an ERROR response until the core
  is out of reset.
* ``rst_mod_n`` clears the FIFO read side and the east output register. The write side is held
  in reset through the ``clk_mod`` reset seen on ``clk_core``, so it is released only after
  the read side, and only this reset clears the write pointer. The first reset after power-up
  must therefore include ``rst_mod_n``. While the write side is in reset the FIFO reports full and the readout holds
  its next RE. The core keeps running and fills the grid segments until the slots stall.
* ``hresetn`` clears the AHB transfer state, SCRATCH, the RESULT registers and STATUS bits 1
  to 3 and, through its synchronizer, the core side of the command handshake. COMMAND and
  DATA0 to DATA3 keep their values. A command in flight is abandoned. It may have executed
  already, in which case it ran exactly as written and its result is lost. The carrier
  configuration and the data path are not touched. STATUS[0] and STATUS[4] keep following the
  core, since their synchronizers have no reset.

Minimum reset length
~~~~~~~~~~~~~~~~~~~~

Each reset must be held long enough for every domain it reaches to have acted on it before it
is released. Otherwise one side of a crossing can leave reset with the other side still holding
the state from before. A two-flop synchronizer passes a level change after at most three edges
of its receiving clock (one period until the first sampling edge, which may resolve either way,
then two stages), and the synchronous reset acts on the next edge. The need is therefore four
periods of the slowest receiving clock.

.. list-table::
   :header-rows: 1
   :widths: 14 32 18 16 20

   * - Reset
     - Domains reached
     - Slowest receiver
     - Need
     - Specified minimum
   * - ``rst_core_n``
     - ``clk_core``, ``clk_mod``, ``hclk``
     - ``hclk``, 4 ns
     - 4 x 4 ns = 16 ns
     - 16 ns
   * - ``rst_mod_n``
     - ``clk_mod``, ``clk_core``
     - ``clk_mod``, 1.017 ns
     - 4.1 ns
     - 16 ns
   * - ``hresetn``
     - ``hclk``, ``clk_core``
     - ``hclk`` (own domain)
     - one ``hclk`` edge, then 3.6 ns into ``clk_core``
     - 16 ns (four ``hclk`` cycles)

We specify one figure, 16 ns, for all three. It is set by the core reset reaching ``hclk``.
The bench applies every reset at exactly this length, alone and together.

Rate matching
-------------

The ingest and the reader together implement the sub-block interleaver, bit collection and bit
selection of 3GPP TS 36.212, section 5.1.4.1, with the full circular buffer (no limited buffer
rate matching).

Definitions
~~~~~~~~~~~

For a block of K bits with F filler bits:

* D = K + 4 is the length of each encoder stream d0, d1, d2.
* R = ceil(D / 32) is the number of interleaver rows, K_Pi = 32 R, and N_D = K_Pi - D is the
  number of dummy bits (0 to 31).
* N_cb = 3 K_Pi = 96 R is the buffer length in bits.
* P(c) is the inter-column permutation of 3GPP TS 36.212, Table 5.1.4-1, which is the bit
  reverse of the 5-bit column number c.
* y_j is NULL for j < N_D and y_{N_D+i} = d_i. In streams d0 and d1 positions i < F are also
  NULL.
* Streams 0 and 1: v_k = y_{P(k div R) + 32 (k mod R)}. Stream 2:
  v2_k = y2_{(P(k div R) + 32 (k mod R) + 1) mod K_Pi}.
* w_k = v0_k for k < K_Pi, w_{K_Pi+2k} = v1_k and w_{K_Pi+2k+1} = v2_k.
* The start position is k0 = R (24 rv + 2), and the output bits e_0 to e_{E-1} are the
  non-NULL positions of w from k0 onwards, wrapping at N_cb.

A position is NULL by arithmetic alone. With c = k div R and r = k mod R, position k of stream 0
or 1 is NULL when P(c) + 32 r < N_D + F, and position k of stream 2 is NULL when
(P(c) + 32 r + 1) mod K_Pi < N_D. So only the first few rows of a column hold NULL positions.
N_D is at least 4 for every K of the table, so the last position of the buffer is always
NULL.

Circular-buffer layout
~~~~~~~~~~~~~~~~~~~~~~

The circular buffer holds 1024 words of 64 bits. Region g (0, 1 or 2) starts at word 341 g.
Bit q of a block's w lies in bit q mod 64 of word base + q div 64, and NULL positions are
stored as 0. After bit N_cb - 1 the ingest writes w_0 to w_63 again (the wrap copy), so a block
needs ceil((N_cb + 64) / 64) words.

.. list-table::
   :header-rows: 1

   * - K
     - R
     - N_D
     - N_cb (bits)
     - Words with the wrap copy
   * - 40
     - 2
     - 20
     - 192
     - 4
   * - 1024
     - 33
     - 28
     - 3,168
     - 51
   * - 2048
     - 65
     - 28
     - 6,240
     - 99
   * - 6144
     - 193
     - 28
     - 18,528
     - 291

The largest block takes 291 of the 341 words of a region. Word a lies in bank a mod 4 at row
a div 4, so the two adjacent words of a window are always in different banks. The wrap copy
matters for odd R, where N_cb is not a whole number of words (K = 6144 gives 289.5 words).
Without it a window across the end would have to splice word 0 into the middle of word 289.
With it, every window is two adjacent words and only the position wraps.

Three regions let the next block load while both slots read. The ingest takes the lowest free
region at a block's first beat, and the reader returns a region once the last read data of its
block has been captured.

The reader window and the compactor width
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A slot turn at position p looks at the window of W = ``COMPACT_WIDTH`` positions p to p + W - 1.
It reads words base + p div 64 and base + p div 64 + 1, shifts them right by p mod 64, and the
compactor takes the first min(8, E_left) positions that are not NULL, in window order. The
next position is the one after the last bit taken, modulo N_cb. Positions at or past N_cb read
the wrap copy. For W up to 48 the window always fits in two adjacent words, and its last word
stays inside the wrap copy (p + W - 1 < N_cb + 64).

W must give 8 valid positions in every window for every K of 3GPP TS 36.212, Table 5.1.3-3,
every filler count F below the table step at K, and every start position. We found the least W
by exhaustive search over all three (``python3 model/derive_width.py``):

.. list-table::
   :header-rows: 1

   * - K
     - Table step (F below it)
     - Least W
   * - 40 to 512
     - 8
     - 16
   * - 528 to 1024
     - 16
     - 11
   * - 1056 to 2048
     - 32
     - 11
   * - 2112 to 6144
     - 64
     - 12

The least W is 16. Only six windows need all 16 positions, at K = 40 with F of 5 to 7 and
p = 190 or 191. Positions 190 and 191 are the last v1 and v2 of the buffer, and they are
followed by the start of stream 0, where every other position is a dummy or filler bit. A
15-position window there holds 7 valid positions. This worst window runs across the wrap, so it
relies on the wrap copy. At most 8 NULL positions are skipped in one turn.

We plan W = 32, which covers every block with 16 positions to spare. The accepted range is
16 to 48. The final value is chosen from the cell count of the first synthesis and recorded in
``runs/`` with that run.

Ingest load latency and the least E
-----------------------------------

At 256QAM one RE takes 8 coded bits, so one data RE per core cycle needs both slots to take 8
bits in every turn. A slot has one turn in two cycles, so a block of E bits holds a slot for
E / 4 cycles, and with both slots busy a block ends every E / 8 cycles on average.

When a block ends, its slot takes the block waiting in the third region and the freed region
starts to load the next block. That block must be ready when the other slot ends its own block,
which on average is E / 8 cycles later. Let L_load be the turnaround of a region in core
cycles, from a slot's last turn on a block to the next block in that region being offered.
One RE per cycle then holds for

   E >= E_min = 8 L_load

With equal E in both slots the two slots' block ends keep their spacing, except that a
turnaround longer than the spacing idles the waiting slot for the difference and widens the
spacing by as much. The spacing therefore settles at the longest turnaround seen so far, and
neither slot idles again once both spacings, L_load and E / 4 - L_load, are at least the longest
L_load, which is the same condition. L_load is the sum of three parts:

.. list-table::
   :header-rows: 1
   :widths: 16 44 40

   * - Term
     - Span
     - Value
   * - L_release
     - Slot's last turn on a block to the region returned to the ingest
     - 4 cycles in ``rmm_reader``. The region returns once the last turn's bank data has been
       captured.
   * - L_ingest(K)
     - Region returned to the descriptor posted, with the encoder waiting at full rate
     - ceil((K + 4) / 16) beats plus the flush of the column registers through the per-bank
       queues (``rmm_ingest``), longer when both slots read: see the table below
   * - L_offer
     - Descriptor accepted to the block in a slot offer
     - 2 cycles for a block with first = 1, a continuation or a carrier with no saved state,
       4 cycles from the write-back register, 7 cycles with a context read
       (``rmm_sequencer``)
   * - E_min(K)
     - 8 (L_release + L_ingest(K) + L_offer), with the longest L_ingest(K) seen with both
       slots reading
     - see the table below, with L_offer = 2

The table gives L_ingest with the reader idle and the longest seen with both slots reading, the
E_min that follows from the latter, and what two carriers at 256QAM with equal E in both slots
read at ``COMPACT_WIDTH`` = 16. A figure is data REs per core cycle over 24,000 core cycles after
4,000 cycles of warm-up, measured as ``test=workload`` measures it, on a case of random rv and F
drawn from a seed. Each row ran at E_min with 64 seeds, at seven E spread evenly from E_min to
about 3 K (2,400 and 2,584 at K = 40 and 512) with 32 seeds each, and with 4 seeds at every step
of 64 bits (128 at K = 4096, 256 at K = 6144) from 8 (L_release + L_ingest with the reader idle
+ L_offer) up, 344 to 504 runs a row from E_min up. The figure varies with the seed, since it
depends on which long loads fall in the window. The bound is the least figure seen from E_min up
less a margin of 0.002, rounded down to three places. The margin is twice the most that the 60
seeds added at E_min and the 32 at each spread E lowered the least of the four-seed steps in any
row (0.0006, at K = 40), rounded up. It is judged from these runs, not proven: a seed or an E
that was not run can still read less.

.. list-table::
   :header-rows: 1

   * - K
     - R
     - L_ingest, reader idle (cycles)
     - L_ingest, both slots reading (cycles)
     - E_min (bits)
     - Least seen from E_min up
     - Bound from E_min up
   * - 40
     - 2
     - 78
     - 91
     - 776
     - 0.9990
     - 0.997
   * - 512
     - 17
     - 109
     - 125
     - 1048
     - 0.9992
     - 0.997
   * - 1024
     - 33
     - 143
     - 207
     - 1704
     - 0.9988
     - 0.996
   * - 2016
     - 64
     - 230
     - 333
     - 2712
     - 0.9980
     - 0.996
   * - 2048
     - 65
     - 224
     - 407
     - 3304
     - 0.9964
     - 0.994
   * - 4096
     - 129
     - 412
     - 643
     - 5192
     - 0.9962
     - 0.994
   * - 6144
     - 193
     - 480
     - 797
     - 6424
     - 0.9943
     - 0.992

The reader-idle latencies come from the ingest's unit bench, and the first load of every run
here repeats them. The both-slots latencies are the longest from a block's first beat to its
descriptor, plus the cycle before it, seen in 130 to 2,900 loads per row at two values of E near
or above E_min. No row read 1.0000 on every seed at any E that ran with 32 seeds or more.
``scripts/throughput_sweep.py`` writes the case of each point with the reference model and
measures it in the sign-off bench, and ``scripts/throughput_bound.py`` gives the least and the
bound of each row from its tables (run record ``throughput_claim``, with the command lines and
the tables in ``runs/throughput``). The sweep also prints the longest load of each run, and some
are longer than the table's (823 cycles at K = 6144 and E = 8,112, seed 6), so the E_min column
is a low estimate. ``test=workload`` repeats the rows of K = 40 and 6144 at E_min.

Above E_min the figure stops rising with E. The turnaround varies because the reader comes first
at every bank (``rmm``, ``g_cbuf``). With equal E both slots advance at the same rate, so while
their current words lie in the same bank, that bank is read in every cycle for a whole word of
turns, about 14 cycles. The ingest's writes and merge reads to that bank wait, and because its
write stage is in order behind bank queues of two entries, the whole load stops with them, back
to ``s_axis_tready``. At K = 6144 a load takes 486 cycles while the slots read different banks
and up to 797 cycles while they share one (823 in the sweep's longest). Each load longer than
any before it costs a slot a few turns until the spacing of the block ends has reached the
longest, so a window that starts 4,000 cycles after the traffic still loses up to 140 REs
(K = 6144), however large E is.

At ``COMPACT_WIDTH`` = 48 the reader also requests the window's second word whenever
p mod 64 + 47 >= 64, in 47 of 64 positions instead of 15, although the compactor never takes a
bit beyond p + 15, so both slots hold two banks in most turns. The longest turnaround with both
slots reading grows to 97, 149, 295, 456, 469, 881 and 1,183 cycles for the rows above, E_min to
824, 1,240, 2,408, 3,696, 3,800, 7,096 and 9,512 bits, and no row reaches 1.0000 on every seed.
The sweep's longest loads at this width are longer again (97, 155, 297, 517, 673, 963 and 1,418
cycles; 91, 130, 208, 335, 439, 650 and 823 at width 16), so these E_min are low estimates too.
Run as at width 16 (64 seeds at E_min, 32 at seven spread E, 308 to 424 runs a row), the least
seen from E_min to about 3 K is 0.9992 at K = 40 and 0.9863 at K = 6144 (0.9887 to 0.9983 for the
rows between). More seeds lowered the least of the four-seed steps by up to 0.0044 (K = 2048) at
this width, so its margin is 0.009 and the bounds are 0.990 at K = 40 and 0.977 at K = 6144.

The flush costs 73 to 154 cycles whatever the block size, because the column registers are
read out one unit at a time. Short blocks therefore need an E far above their N_cb, and
``test=switch`` (K = 40, E = 64 and 72) runs well below one RE per cycle. Running the
systematic and parity packers side by side would take about 32 cycles off the flush; it is not
built.

The condition E >= E_min keeps one block loaded ahead of each slot. It does not cover two slots
whose blocks end within L_load of each other: the second slot then waits for the region that
the first one freed, and with two carriers it can also find that the waiting block belongs to
the other slot's carrier. With E not all equal the block ends drift through each other again
and again, at the cost given in section Throughput. The reader requests the window's second
word only in a turn whose window reaches it, which leaves the banks to the ingest more often
(run record ``throughput_attempts``).

The short blocks are the hard case, since their beat count is small but the fixed latencies
are not.
For R < 64 the ingest keeps the whole block (96 R bits, at most 6,048) in its column
accumulators and writes each word once at the block's end, so no short block waits on a chain
of read-modify-writes.

Sequencer
---------

The sequencer decides which block each slot reads next and supplies the carrier's scrambler
state. It is the only writer of the context memory.

* **Block table.** One entry per region, filled from descriptors in arrival order, so a
  descriptor is accepted as soon as its region's entry is free. For each carrier only its
  oldest entry is eligible, so a carrier's blocks are read in the order they arrived.
* **One slot per carrier.** A carrier is held by at most one slot at a time.
* **Continuation.** When a slot's block ends and its carrier has a block waiting, the slot
  keeps the carrier and takes only the block fields (region, K, R, N_D, F, E, rv and the
  flags). The scrambler state and the carrier's grid position run on.
* **Shared prefetch pool.** Otherwise a slot takes the oldest ready block whose carrier is not
  held by the other slot. Each offer is a register. Both slots may be offered the same block,
  and the slot that ends first takes it. The block is withdrawn from both offers in the next
  cycle. A prefetched context is therefore never tied to a busy slot.
* **Context prefetch.** The oldest waiting block whose carrier needs saved state gets it from
  the write-back register if that register holds the carrier (bypass), from the context memory
  otherwise (3 cycles), or from nothing when no state was saved since the core reset. A block
  with first = 1 needs no context.
* **Write-back.** A carrier that leaves a slot sends its final scrambler state (x1, x2 and the
  active modulation) to a write-back register, and it is not offered again until that state is
  there. Reads have the context port. The register is written in a cycle without a read, except
  when a new final state arrives while it is still full, in which case the write takes the port
  so that no state is lost.
* **No saved state.** After a core reset no carrier has saved state. A carrier's first block is
  then started as a new codeword with the configured ``c_init`` and modulation, even if its
  first flag is 0.
* **Host updates.** The configuration lives in the carrier table, not in the context memory, so
  a host command never meets a write-back on one SRAM word. ``c_init`` and the modulation are
  looked up for each waiting block, refreshed every three cycles, and apply when the carrier's
  next block with first = 1 starts in a slot, kept slot or not. A block already taken keeps
  the values it was offered with.
* **Switch latency.** A slot's last turn on one block is followed by its first turn on the
  next, with no idle turn. A carrier's first coded bit leaves the reader within 10 core cycles
  of the previous carrier's last turn in that slot, or of the pick for an idle slot. The reader
  takes 5 cycles from a turn's first stage to its output, and the offer is already in a
  register when the slot takes it.
* **Very short blocks.** The scrambler holds one pending block per slot, so a slot takes its
  next block only once the current block's first turn has reached the reader output, 5 cycles
  after it started. A block of three turns or fewer (E of 24 bits or less) can therefore leave
  its slot idle for up to two turns.
* **Counters.** ``cycles`` counts every core cycle and ``data_res`` the data labels written by
  the grid writer, both 32 bits and free running from the core reset. One SNAPSHOT command
  copies both in the same cycle.

Scrambler
---------

The scrambling sequence follows 3GPP TS 36.211, section 7.2:
c(n) = (x1(n + 1600) + x2(n + 1600)) mod 2, with x1(n + 31) = x1(n + 3) + x1(n) and
x2(n + 31) = x2(n + 3) + x2(n + 2) + x2(n + 1) + x2(n). x1 starts at 1, 0, ..., 0 and x2 at
``c_init``. The scrambled bit is the coded bit XOR c(n), where n counts over every block of a
codeword from the block with first = 1.

Each slot keeps its own x1 and x2 and advances them by the number of bits taken in a turn (1 to
8). For a block with first = 1 the state restarts at the 1600-step advance of the initial
values, which the RTL computes with fixed GF(2) matrices. The advanced x1 is a constant, and
the advanced x2 is the 1600th power of the x2 step matrix times ``c_init``. After a block's
last turn the scrambler reports the final state to the sequencer.

Grid writer and labels
----------------------

The grid writer forms labels of Qm = 2, 4, 6 or 8 bits (QPSK, 16QAM, 64QAM, 256QAM, modulation
code 0 to 3) from each slot's scrambled bits. The earliest bit of a label goes to the index
MSB, bit Qm - 1. A label is 16 bits:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [7:0]
     - Index, the Qm scrambled bits, earliest in bit Qm - 1
   * - [9:8]
     - Modulation code
   * - [10]
     - Last label of a code block
   * - [11]
     - Last label of a transport block
   * - [12]
     - First label of a code block
   * - [14:13]
     - 0
   * - [15]
     - Valid

Label i of a grid word lies in bits [16 i + 15 : 16 i]. A word is written when it holds 8
labels or at the block's last label, with the unused labels 0, so every block starts a new
word. Each carrier owns a segment of grid words (offset and length) used as a ring. The writer
keeps a write pointer and a fill count of complete words per carrier.

A slot starts no turn while its carrier's segment has fewer than 10 free words. Ten words cover
every turn that can still arrive after the stall is raised: up to 10 cycles from turn start to
the writer, 3 cycles through the writer, 1 cycle of stall register, one turn that takes a new
carrier before the slot's carrier is shown, and 2 spare. Each turn completes at most one word.
A segment shorter than 10 words would therefore stall its slot for good, so the host must give
a carrier 0 words or at least 10. A carrier with a segment of 0 words has its words discarded,
which still count in ``data_res``, so blocks for an unconfigured carrier cannot hang the block.

Readout
-------

The readout serves, round robin from the carrier after the last one served, any carrier whose
segment holds at least one complete word. A word is complete when it holds 8 labels or a
block's last labels. One word is fetched at a time into a two-word buffer, and REs leave at one
per cycle while the FIFO accepts them. The carrier's scale, symbol length, comb and segment are
read from the carrier table when its word is fetched and travel with the word.

Reference comb
~~~~~~~~~~~~~~

The readout keeps each carrier's RE position j in the OFDM symbol, 0 to symbol length - 1.
Every RE, data or reference, advances j, and j returns to 0 after the symbol's last position.
With a comb spacing s (1 to 15, 0 for none) and offset o, a reference RE is sent in front of a
data RE whenever s is not 0 and j mod s = o. The test repeats after each reference RE, so a
comb position at the end of a symbol followed by one at j = 0 gives two reference REs in a row.
The comb needs o < s, and spacing 1 is not allowed since no data RE could ever leave. A comb
on a symbol length of 1 needs a rs offset other than 0, since every RE then has j = 0.

Mapping and scaling
~~~~~~~~~~~~~~~~~~~

With b0 the earliest bit of a label, the levels follow the closed forms of 3GPP TS 36.211,
section 7.1:

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Modulation
     - I level (Q alike with b1, b3, b5, b7)
   * - QPSK
     - (1 - 2 b0)
   * - 16QAM
     - (1 - 2 b0) (2 - (1 - 2 b2))
   * - 64QAM
     - (1 - 2 b0) (4 - (1 - 2 b2) (2 - (1 - 2 b4)))
   * - 256QAM
     - (1 - 2 b0) (8 - (1 - 2 b2) (4 - (1 - 2 b4) (2 - (1 - 2 b6))))

With the sign and magnitude of the level and the carrier's 12-bit unsigned scale, the output is
I = sign x ((magnitude x scale) >> 1) as a 16-bit two's complement value, and Q alike. The
largest magnitude is (15 x 4095) >> 1 = 30,712, so no output saturates. The common
normalization factor of each modulation is left to the scale. A reference RE has
I = Q = scale >> 1 (level 1, positive). A reference RE takes the scale of the word of the data
RE that follows it.

Tag and output order
~~~~~~~~~~~~~~~~~~~~

Each RE carries a 16-bit tag with the carrier, the reference flag, the first RE of an OFDM
symbol (j = 0), the first data RE of a code block and the last data RE of a transport block.
``m_axis_tlast`` marks the last data RE of a code block. The modulator sorts REs by the tag.
Since release 1.2 the tag also carries the modulation code of a data RE in bits [11:10], taken
from label bits [9:8], so the modulator can check its constellation scaling per RE. A reference
RE has them at 0, and bits [15:12] stay 0. Release 1.2 made the change as an ECO on release
1.1's layout, and release 1.3 carries it in the RTL. In releases 1.0 and 1.1 bits [15:10] are 0.

Within a carrier, REs leave in the order of the carrier's blocks, and within a block in the
order of bit selection, with the reference REs at their comb positions. Across carriers the
order is free. The readout interleaves carriers a grid word at a time, so no carrier waits for
another. A fixed carrier order would deadlock once a segment is smaller than a block, because
a slot then stalls on a full segment while the readout waits for a carrier whose block cannot
load.

Output FIFO
-----------

``rmm_async_fifo`` holds 16 entries of 49 bits ({tlast, tag, Q, I}) in flops, with 5-bit Gray
pointers crossing through ``rmm_sync``. Its read side loads the east output register whenever
the FIFO is not empty and the register is empty or ``m_axis_tready`` is high. ``m_axis_tready``
drives that load enable directly. A registered ``m_axis_tready`` would either drop
``m_axis_tvalid`` every other cycle (491 M beats per second) or send a beat twice.

Throughput
----------

The block is built to sustain one data RE per core cycle at 256QAM when at least two carriers are
active, both slots read blocks of equal E of at least E_min, the segments have room and the
encoder sends at full rate. Two carriers are needed because a carrier is held by one slot at
most. At 1.125 GHz this is 1.125 G data REs per second into the grid. The east port carries one
RE per ``clk_mod`` cycle, 983.04 M REs per second including the reference REs, which is above
the 0.9 G per second that the carriers can need.

Measured, the block falls short of this. With equal E in both slots no K of the table reads
1.0000 on every seed at any E that ran with 32 seeds or more. From E_min up it keeps at least the
bound of each row of the table in section Ingest load latency and the least E, 0.992 (K = 6144)
to 0.997 (K = 40 and 512), and the least seen is 0.9943 (K = 6144, E = 6,424).

With E not all equal the block reads less, and no figure is a bound. The rate spreads widely from
case to case of one mix, since it depends on where the long loads fall against the short blocks,
so a case that was not run can read less than any figure given here. The sweep ran the mixes
below. In each case every carrier takes each block's K and E at random from the mix, with rv and
F at random; the symbol length is 1,200 REs, and with a comb carrier c has comb spacing s + c,
s the table's first spacing, and offset 3c. The table gives the least and the greatest figure of
the cases run, with their count. It bounds nothing.

.. list-table::
   :header-rows: 1

   * - Carriers, segment
     - Blocks (K:E)
     - Comb
     - Width 16: least to greatest (cases)
     - Width 48: least to greatest (cases)
   * - 2, 512 words
     - 40:1152 and 512:1400
     - none
     - 0.9694 to 0.9869 (32)
     - 0.9694 to 0.9850 (32)
   * - 2, 512 words
     - 40:1152 and 512:1400
     - every 12 and 13 REs
     - 0.9684 to 0.9869 (98)
     - 0.9694 to 0.9850 (32)
   * - 2, 512 words
     - 1024 and 6144 at E_min + 480 of the width
     - none
     - 0.8033 to 0.9286 (48)
     - 0.7786 to 0.9708 (48)
   * - 3, 341 words
     - 2048 and 4096 at E_min + 480 of the width
     - every 12 to 14 REs
     - 0.9469 to 0.9777 (32)
     - 0.9489 to 0.9942 (32)
   * - 4, 256 words
     - 40, 512, 1024 and 2016 at E_min + 480 of the width
     - none
     - 0.9423 to 0.9650 (32)
     - 0.9533 to 0.9877 (32)
   * - 4, 256 words
     - the same
     - every 12 to 15 REs
     - 0.9164 to 0.9650 (32)
     - 0.9177 to 0.9877 (32)

The least of all the cases run is 0.8033 at width 16 and 0.7786 at width 48, with K = 1024 and
6144 mixed. The likely cause, not measured, is that a slot that ends a short block waits while
the ingest loads a long one (up to 823 cycles at K = 6144, against about 273 cycles to read a
block of K = 1024 at E = 2,184). Other symbol lengths, comb offsets and mixes were not run. With
two carriers the comb changed no figure of the 32 seeds run with and without it; with four it
lowered the least from 0.9423 to 0.9164, for a cause that was not looked for.
``test=workload``'s phase 3 is one case of a mix of its own (below), printed with no bound. All
of this misses the requirements' one data RE per core cycle. Run record ``throughput_claim``
gives these runs with their command lines (``scripts/throughput_sweep.py``, tables in
``runs/throughput``, ranges by ``scripts/throughput_bound.py``).

The bench measures the figure from two free-running core counters, core cycles and data REs
written to the grid. One SNAPSHOT command captures both in the same cycle. ``test=workload``
runs four phases of two carriers at 256QAM with the encoder at full rate, each starting with
idle slots and an empty grid. In each phase the bench takes two snapshots 24,000 core cycles
apart after 4,000 cycles of warm-up, before any segment can fill, and prints the ratio of the
differences with the phase's condition.

.. list-table::
   :header-rows: 1

   * - Phase
     - K
     - E (bits)
     - ``test=workload`` reads
   * - 0
     - 40
     - 776 (E_min)
     - 1.0000
   * - 1
     - 6144
     - 6,424 (E_min)
     - 0.9970
   * - 2
     - 6144
     - 6,144 (E = K, below E_min)
     - 0.9978
   * - 3
     - 40 and 512 mixed, comb every 12 REs
     - 1,152 and 1,400
     - 0.9832

``FIGURE data_re_per_cycle`` is the least over the phases with equal E, 0.9970, against the
target of at least 1.0. The mixed phase is printed as ``FIGURE unequal_data_re_per_cycle``
with no bound. The figures of the table are from the sign-off command's bench run at commit
``938abd3`` (run record ``throughput_claim``).

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 20 18 14 10 38

   * - Instances
     - Macro
     - Size (um)
     - Words x bits
     - Content
   * - ``u_cbuf_bank0`` to ``3``
     - ``fakeram_256x64``
     - 16.72 x 42.0
     - 256 x 64
     - Circular buffer, three regions of 341 words
   * - ``u_grid_bank0`` to ``3``
     - ``fakeram_256x128``
     - 16.72 x 84.0
     - 256 x 128
     - Resource grid, 8,192 labels in carrier segments
   * - ``u_context_ram``
     - ``fakeram7_64x256``
     - 33.25 x 46.8
     - 64 x 256
     - One word per carrier, scrambler state between blocks

All nine are single-port with no bit mask and share ``clk_core``. Their clock pins are never
gated, because they hang on scheduled taps. The macro inside every wrapper is named
``u_macro``. The kit's Verilog for ``fakeram7_64x256`` is an empty module, so the testbench
uses the project's own models of all three macros. A write returns the old word on the read
port, as the macros do.

Context word of carrier c (address c):

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [30:0]
     - x1 after the carrier's last block
   * - [62:32]
     - x2 after the carrier's last block
   * - [65:64]
     - Modulation of the running codeword
   * - [255:66], [31], [63]
     - Written as 0

The context holds only what must survive between blocks of a codeword. A block is never
preempted, so the read position lives in its slot alone. The grid pointers and the RE position
are needed by the grid writer and the readout in every cycle, which one SRAM port cannot serve,
so they sit in flops. The configuration sits in the carrier table.

Port arbitration at the banks:

* Circular buffer: the reader has priority and the ingest's request waits until granted. The
  two never address one word, since the reader reads only regions whose descriptor was posted
  and the ingest writes only free regions.
* Resource grid: the grid writer has priority and the readout's request waits. The readout
  reads only words counted in the fill, and the writer writes only free words, so neither
  touches the other's word.
* Context memory: the sequencer is the only user. Reads come before the write-back.

Timing budget
-------------

At the slow corner (SS, 0.63 V, 100 C) a core cycle gives 888.9 ps less 25 ps of setup
uncertainty, 864 ps, before the 5% OCV derate on cells and wires. The SRAMs have only a
typical Liberty view, which the constraints derate by 10%, so we budget the 218 ps access as
240 ps and the 50 ps setup at the pins as 55 ps. Every figure that rests on these views is an
estimate.

.. list-table::
   :header-rows: 1
   :widths: 30 44 13 13

   * - Path
     - Made of
     - Estimate
     - Slack
   * - Register to SRAM pin
     - Clock to Q and wire across the macro edge, about 150 ps, plus 55 ps setup
     - 205 ps
     - 659 ps
   * - SRAM to capture register
     - 240 ps access, wire along the pin edge and flop setup, capture register within about
       20 um of the pins
     - 350 ps
     - 514 ps
   * - Read-position loop, each of two stages
     - Register to register, both ends at the mean clock, no borrowed skew
     - Up to 864 ps
     -

The port paths get what the external delays leave of the period, less the setup uncertainty:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Port path
     - External delay
     - Time left inside
   * - West inputs to the first register
     - 355 ps
     - 509 ps
   * - ``s_axis_tready`` flop to the pin
     - 400 ps
     - 464 ps
   * - East output register to the pins
     - 510 ps
     - 482 ps
   * - ``m_axis_tready`` to the output register's load enable, fanning out to 49 data flops
       and the read pointer
     - 460 ps
     - 532 ps
   * - AHB inputs to registers
     - 2.0 ns
     - 1.9 ns
   * - AHB registers to outputs
     - 2.2 ns
     - 1.7 ns

The read-position loop is fixed at two cycles, with the two slots alternating. The next
position depends on how many NULL positions fell in the window, and the compactor selects from
the same window, so the loop cannot be pipelined further. Any skew it borrowed would come back
around it, so its registers stay at the mean clock and each stage must close in 864 ps on its
own. To keep the loop short, everything the mask needs that is fixed for a block (column
counts, NULL rows per column from N_D and F, multiples of R) is computed into registers when
the block is taken.

The SRAM paths on both sides of the loop (context read to circular-buffer address, bank data
into the compactor, grid bank to the readout) find their time instead in the pipeline and the
skew schedule. Every SRAM output is captured in a register before any logic, and every SRAM
input is driven from a register.

All clock crossings are two-flop synchronizers, Gray pointers, or data held still under a
synchronized handshake. The constraints bound each direction to one period of the faster
clock and do not check hold on them. The asynchronously asserted resets are bounded from the
pin with a 500 ps maximum delay. These exceptions carry their reasons in the constraint files.

Floorplan
---------

Core size
~~~~~~~~~

The outline is a 3:2 rectangle, long side east-west, at 53% starting utilization. The die is
the 3:2 rectangle, and the core stands inside it with a 2.16 um pin margin on every side:

   core area = (cell area after scan replacement + 9,983 um2 of macros) / 0.53 + 625 um2

The macro area is the LEF outlines of the nine SRAMs. Cell area counts every flop as its scan
flop, since that replaces it before placement. The 625 um2 is the keep-out. The plan's
estimate of 7,000 um2 of cells gave a core of about 222 x 148 um.

The frozen netlist (RTL of commit ``29367c5``) holds 15,065.5 um2 of cells counted this way, so
the core must hold 47,886 um2. With the margin, a 3:2 die of height h has a core of
(1.5 h - 4.32) x (h - 4.32) um, which reaches 47,886 um2 at h = 182.27 um. The die must also
lie on the grid, with its height a whole number of 0.27 um rows and its width a whole number
of 0.054 um sites. Both hold at 3:2 only for an even number of rows, so the candidates are 674
and 676 rows:

.. list-table::
   :header-rows: 1

   * - Rows
     - Die (um)
     - Die area (um2)
     - Core (um)
     - Starting utilization
   * - 674
     - 272.970 x 181.980
     - 49,675
     - 268.650 x 177.660
     - 53.2%
   * - 676
     - 273.780 x 182.520
     - 49,970
     - 269.460 x 178.200
     - 52.8%

The specification's outline goal allows at most 49,862 um2, so the die is the 674-row outline,
272.970 x 181.980 um, at 53.2% starting utilization of the frozen netlist. From RTL freeze on
the die is fixed: ``flow/settings.tcl`` gives its width and height as constants, and the
floorplan stage prints the starting utilization of each netlist against it.

Size by unit
~~~~~~~~~~~~

The block synthesizes to about 87,500 cells against the planned 50,000. To see where they lie,
``make unit_size`` runs ``scripts/unit_size.tcl``, which synthesizes with the settings of the
flat synthesis but keeps each instance of the top as a unit of its own, with whatever lies
below it flattened into it. The table below is that script's output for the RTL of commit
``221c5a2`` (COMPACT_WIDTH 16), copied in by hand. Cells and area are standard cells at their
Liberty areas before scan replacement. The SRAM macros are counted apart, and their wrappers
hold the capture and input registers around them.

.. list-table::
   :header-rows: 1

   * - Unit
     - Instances
     - Cells
     - Flops
     - Area (um2)
   * - ``rmm_ingest``
     - 1
     - 24,832
     - 6,567
     - 3,582.0
   * - ``rmm_grid_writer``
     - 1
     - 15,156
     - 2,763
     - 2,181.7
   * - ``rmm_carrier_table``
     - 1
     - 13,677
     - 5,629
     - 2,511.1
   * - ``rmm_readout``
     - 1
     - 11,584
     - 2,906
     - 1,828.8
   * - ``rmm_reader``
     - 1
     - 9,684
     - 1,139
     - 1,167.6
   * - ``rmm_sequencer``
     - 1
     - 5,914
     - 1,166
     - 791.5
   * - ``rmm_async_fifo``
     - 1
     - 3,634
     - 874
     - 511.1
   * - ``rmm_scrambler``
     - 1
     - 3,380
     - 417
     - 437.1
   * - ``rmm_ram_256x128`` (grid banks)
     - 4
     - 3,164
     - 1,068
     - 455.7
   * - ``rmm_ram_256x64`` (circular-buffer banks)
     - 4
     - 1,628
     - 556
     - 235.5
   * - ``rmm_ram_64x256`` (contexts)
     - 1
     - 1,555
     - 521
     - 223.4
   * - ``rmm_ahb_regs``
     - 1
     - 1,235
     - 317
     - 180.2
   * - ``rmm_reset_sync`` and ``rmm_sync``
     - 4
     - 24
     - 8
     - 3.7
   * - Top level
     - 1
     - 170
     - 0
     - 14.2
   * - Sum
     -
     - 95,637
     - 23,931
     - 14,123.5

The flat synthesis of the same commit holds 87,481 standard cells and 22,835 flops, so the
sum is 8,156 cells (9.3%) and 1,096 flops above it. Synthesis can't propagate constants,
merge equal flops or share logic across a unit's ports, and we did not break the difference
down further. The script's check also reports 24 net bits in the reader and the ingest that
are left undriven when the units are kept apart and that the flat synthesis does not report,
so those two rows are approximate.

The per-carrier tables in flops account for much of this. The carrier table's 64 entries of
86 bits are 5,504 of its 5,629 flops, and the readout's read pointers, RE positions and comb
phases (26 bits a carrier) are 1,664 of its 2,906.

Macro row
~~~~~~~~~

All nine SRAMs stand in one row along the south edge with their long side north-south. A
pair's two pin edges face a shared 12 um channel, so the western macro of a pair is mirrored.
With the floorplan script of commit ``d1c618c`` (RTL of that commit, 15,085 um2 of cells,
core 268.16 x 179.01 um) the row reads, west to east:

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - Item
     - x (um)
     - Note
   * - Circular-buffer pair (two stacks of two banks)
     - 4.2 to 49.6
     - Banks 0 and 1 mirrored (MY) on the west stack, 2 and 3 on the east stack; from the
       flow of commit ``33b28b3`` the upper bank stands 1.2 um above the lower one (a stack gap
       of 1.08 um rounded up to a row), where abutting banks left two M4 spacing markers
   * - Reader room
     - 49.6 to 102.8
     - Free room for the reader's capture registers and compactor
   * - First grid pair
     - 102.8 to 148.2
     - Bank 0 mirrored, bank 1 as drawn
   * - Context pin channel
     - 148.2 to 160.2
     - The context SRAM's 521 pins lie on its west edge
   * - Context SRAM
     - 160.2 to 193.5
     - Under the keep-out, its east edge flush with the keep-out's, 46.8 um tall
   * - Second grid pair
     - 195.4 to 240.9
     - Bank 2 mirrored, bank 3 as drawn

The keep-out, 25 x 25 um, holds the slice's process monitor and thermal sensor, which the top
places there. It is centred on the long axis two thirds of the way from the west edge (x 168.4
to 193.4, y 79.1 to 104.2 with this core). It carries a placement blockage and routing
blockages on M1 to M4, so routing above M4 may cross it. Every 84 um grid bank overlaps its
rows, so none can stand in its column, but the context SRAM fits beneath it with 30 um to
spare. Its east edge is flush with the keep-out's so that no narrow row piece is left between
the keep-out and the second grid pair, which the M5 straps could miss (run record
``floorplan_grid``). The floorplan stage stops with an error when the row does not fit or a
row piece is narrower than a strap pitch plus a strap width.

Logic band and pins
~~~~~~~~~~~~~~~~~~~

The logic band above the row holds, west to east, the ingest, the sequencer and reader over the
circular buffer, the scrambler and grid writer, the readout over the grid pairs, and the FIFO
and east port registers at the east edge. The context SRAM's capture registers sit in its pin
channel. The AHB slave sits at the north edge in the middle.

* West edge: ``s_axis_*``, at the height of the logic band, on M4.
* East edge: ``m_axis_*``, at the height of the logic band, on M4.
* North edge: ``ahb_*`` in the middle third, on M5. The clocks, resets and test ports beside
  them.
* South edge: none.

Power grid
~~~~~~~~~~

* M1 and M2 rails follow the cell rows, joined by one cut every 0.54 um along each rail.
* M5 and M6 straps at 5.4 um pitch run over the whole core and the macros, which take their
  supply on M4 bars reached from M5.
* M7 straps at 10.8 um bridge to M8 and M9 straps at 21.6 um, which are the block's supply
  pins.
* Signals use M2 to M7.

Static IR drop is held to 3% per rail, 21 mV at 0.7 V. The macros draw about 38 mW in the
analysis: the Liberty's own 3.16 mW for each macro clocked at 1.125 GHz, plus 0 mW for each
``fakeram_256x64`` and 1.9 mW for each ``fakeram_256x128`` and the ``fakeram7_64x256``, so that
the analysis sees 3 and 5 mW per macro.

Clocking and the skew schedule
------------------------------

The ``clk_core`` tree is built by the tree builder from a root near the middle of the logic
band, of SLVT ``BUFx12f`` and ``BUFx16f`` buffers, with its wires estimated on M5. The 136
clock gates of the carrier table and the ingest are ``ICGx4`` in SLVT, because the gated
branches are the deepest ones and set the insertion delay. ``clk_mod`` and ``hclk`` get trees
of their own. Insertion delay is at most 350 ps on ``clk_core`` and ``clk_mod``, and skew
outside the schedule at most 80 ps. Port registers stay within 30 ps of the mean arrival,
since the port budgets are set against it.

Before the tree is built, the nine SRAM clock pins are taken off the clock net, so that the
registers are balanced alone. Afterwards each SRAM gets a tap buffer beside its clock pin. The
tap's input goes to the net of the register tree that gives the SRAM its planned arrival at SS.
The tree above the clock gates is not used, since its routed delay departs from the estimate. The tap then
ends on the size (``BUFx2``, ``BUFx3`` or ``BUFx6f`` in SLVT) and the optional delay buffer
ahead of the clock pin (none, an SLVT ``BUFx2`` or an RVT ``BUFx2``) whose worse error over SS
and FF is least, with both corners loaded and each SRAM measured at the midpoint of its early
and late arrival against that corner's register mean. The choice over both corners was added
after the first tree, on which the context SRAM's tap, chosen at SS alone, missed its FF plan
by 22 ps. Gated nets are never used for a tap.

Planned offsets
~~~~~~~~~~~~~~~

We set the schedule from the placed design, with ideal clocks and placement parasitics, before
the tree was built. The worst slack of each group (all macros of the group together) was:

.. list-table::
   :header-rows: 1
   :widths: 25 19 19 19 18

   * - Group
     - Input setup, SS
     - Output setup, SS
     - Input hold, SS
     - Input hold, FF
   * - Context
     - 587 ps
     - 571 ps
     - 25 ps
     - -14 ps
   * - Grid
     - 549 ps
     - 568 ps
     - 25 ps
     - -13 ps
   * - Circular buffer
     - 624 ps
     - 566 ps
     - 24 ps
     - -14 ps

The SRAM paths need no time from the clock. Every output is captured in a register beside the
pins and every input is driven from one, so both sides keep more than 540 ps at SS, and
balancing them would move no group by more than 30 ps. What they lack is hold at FF on the
address and write-data pins, since the macros need 50 ps of hold (55 ps with the derate of
their typical-only view). An SRAM clocked early gains exactly that hold and pays for it in
input setup, which can spare it. We therefore clock every group 50 ps early at SS, which
leaves at least 490 ps of input setup and takes the FF hold at the pins to about +19 ps. This
is meant to spare most of the hold buffers that the plan budgeted there (about five per
input). The hold buffers that the repairs did insert (7,058, 3.0% of cell area after global
route) went mostly to scan inputs and the west port registers.

The offset is the delay of the tree stages that a tap skips, less the tap's own delay. Both
are SLVT buffers on short wires, so the offset scales with cell delay. On a trial tree built
with these cells, the mean register arrival was 307 ps at SS and 207 ps at FF, a ratio of
0.67, which gives 33 ps at FF for the 50 ps at SS.

.. list-table::
   :header-rows: 1
   :widths: 14 24 17 45

   * - Group
     - Members
     - Planned, SS / FF
     - Reason
   * - Context
     - ``u_context_ram.u_macro``
     - -50 / -33 ps
     - Input hold at FF; both sides have over 540 ps of setup
   * - Grid
     - ``u_grid_bank0`` to ``3``, ``u_macro``
     - -50 / -33 ps
     - As above
   * - Circular buffer
     - ``u_cbuf_bank0`` to ``3``, ``u_macro``
     - -50 / -33 ps
     - As above
   * - Loop
     - Reader position-loop registers
     - 0 / 0 ps
     - On the register tree at the mean, since borrowed skew would come back around the loop
   * - Ports
     - West, east and AHB port registers
     - 0 / 0 ps, within 30 ps
     - On the register tree at the mean, since the port budgets count from it

An early SRAM also launches its read data early, but the 196 ps of the fastest derated access
keeps the capture registers' hold far from a miss. The planned figures live in
``flow/settings.tcl``, which the tree stage and the clock-schedule check both read. After
routing, ``scripts/clock_schedule.tcl`` reports each SRAM's achieved offset at SS and FF
against its own corner's plan, with 15 ps allowed, along with insertion delay and skew outside
the schedule (``make clock_schedule``, part of ``make signoff``).

Achieved offsets
~~~~~~~~~~~~~~~~

On the final layout of release run ``r5`` with its SPEF, ``make clock_schedule`` reads, in ps:

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 14 14

   * - SRAM
     - Plan SS
     - Achieved SS
     - Plan FF
     - Achieved FF
     - Within 15 ps
   * - ``u_cbuf_bank0`` and ``2``
     - -50
     - -47.4, -47.2
     - -33
     - -39.1, -39.0
     - yes
   * - ``u_cbuf_bank1`` and ``3``
     - -50
     - -35.5, -35.4
     - -33
     - -38.7, -38.6
     - yes, 14.5 and 14.6 ps late at SS
   * - ``u_context_ram``
     - -50
     - -48.7
     - -33
     - -41.4
     - yes
   * - ``u_grid_bank0`` and ``1``
     - -50
     - -50.8, -50.7
     - -33
     - -44.6, -44.4
     - yes
   * - ``u_grid_bank2`` and ``3``
     - -50
     - -39.7, -39.2
     - -33
     - -41.7, -41.2
     - yes

The same check reads the latest ``clk_core`` register at 340.4 ps at SS, under the 350 ps limit
(``clk_mod`` 201.1 ps), and skew outside the schedule at 65.0 ps at SS and 61.3 ps at FF, both
under 80. The margins left at SS are thin, 9.6 ps on insertion delay and 0.4 ps on the offset
of ``u_cbuf_bank3``. ``make handoff`` ran the check again on the same layout and read the same
figures.

Earlier runs missed here. In run ``route_w16`` five offsets missed, the context SRAM by 16.2 ps
at SS. In run ``full_w16`` the same check read 335 ps of insertion delay at SS and 79.8 ps (SS)
and 80.5 ps (FF) of skew, with the second grid pair 17 ps early at FF (run record
``full_w16``). In run ``r3`` the registers behind a few clock gates of the carrier table arrived
late on the routed wires, past the insertion and skew limits. The tree stage now gives late
leaves along an SRAM channel a buffer of their own and takes out the delay buffers above the
gates (run record ``tree_gated``). In run ``r5`` it added 6 such buffers and took out 5.

Scan
----

Scan uses mux-D ``SDFHx1`` flops, which have QN only, so a chain inverts at every stage. The
flops are swapped in after the floorplan and stitched by location after global placement, by
the project's own OpenDB scripts, since the stock DFT commands do not serve ASAP7. There are 8
chains: 0 to 5 on ``clk_core``, 6 on ``clk_mod`` and 7 on ``hclk``. A chain stays in one clock
domain, so no lockup latches are needed. No chain ends on a synchronizer's first stage, so that
stage drives only its second stage. The flops of the two reset synchronizers keep their
asynchronous clear and are left out of the chains, and so are the spare flops, which are plain
``DFFHQNx1`` (section Spare cells). The scan ports stand in the RTL with
``scan_out`` tied low until stitching.

In run ``place_w16`` the chains hold 22,783 flops (the scan shift check counts the same total on the final layouts of runs ``route_w16`` and ``full_w16``):

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flops per chain
   * - 0 to 5
     - ``clk_core``
     - 3,743 (chain 0) and 3,744 (chains 1 to 5)
   * - 6
     - ``clk_mod``
     - 63
   * - 7
     - ``hclk``
     - 257

The longest chain takes 3,744 shift cycles, 37.4 us at the 100 MHz shift clock.
``scripts/scan_shift.py`` shifts a pattern through every chain of a netlist written from the
layout and checks each scan output after exactly the chain's length.

Spare cells
-----------

The base layers carry spare cells, so that a late fix can be made in metal alone. After global
placement ``flow/spares.tcl`` puts down clusters of spares at places it finds from the
registers' positions, and the partner ties of the revision byte.

Each cluster holds 21 cells, 2.70 um2, in LVT:

.. list-table::
   :header-rows: 1

   * - Cell
     - Count
     - Use in a fix
   * - ``DFFHQNx1``
     - 4
     - a register or a two-flop synchronizer on the cluster's clock
   * - ``NAND2x1``, ``NOR2x1``
     - 3 each
     - decodes (two NAND2 and a NOR2 make a 4-input AND)
   * - ``AND2x2``, ``OR2x2``
     - 1 each
     - gating and qualifying terms
   * - ``INVx1``
     - 2
     - polarity, the mux's select
   * - ``AOI22x1``, ``OAI22x1``
     - 1 each
     - and-or terms
   * - ``XOR2x2``
     - 1
     - compare or parity bit
   * - ``AO22x1``
     - 1
     - a 2:1 mux with a spare inverter on its select, since the kit has no mux cell
   * - ``BUFx2``
     - 1
     - a buffer for a long new net
   * - ``TIELOx1``, ``TIEHIx1``
     - 1 each
     - the low tie holds every spare input, the high tie is left open for a fix

Every gate input and flop data input of a cluster is tied low by the cluster's own tie, and
every output is open. The gates and ties are dont_touch, so no repair sizes, buffers or removes
them, and the flow's tie repair skips their ties. The spare flops are plain flops, not
dont_touch, because the tree builder stops on a dont_touch sink. Each is clocked from the
running clock of its cluster's area, so it is a sink of that clock tree, counted in the clock
schedule and skew figures, and a later fix changes no clock net. The spare flops have no reset,
so a fix that needs a known value after reset must qualify the flop's output, as the existing
core-running synchronizer's users do. Spares are in no scan chain, since the stitch takes only
``SDFHx1`` flops. The layout figures count them apart from the logic.

The clusters are placed farthest-first over the registers of each clock domain: the register
farthest from every cluster of its clock seeds the next one, until every register lies within
27 um of a cluster whose flops run on its clock. The domains are seeded in the order ``hclk``,
``clk_mod``, ``clk_core``, so the host registers and the FIFO and output stage have clusters
on their own clocks. The two reset synchronizers stand beside their ports on the north edge,
far from the rest of their domains, and seed no cluster. The stage reports their distance
apart. A cluster starts in rows about 4 um wide at its seed and the cells are legalized. The
stage then fails on any register farther than 30 um from the centre of a cluster of its clock
and on any cluster whose cells spread more than 5 um from its centre. The seeds are
registers, so no cluster falls in the keep-out, and the context SRAM's capture registers inside
its pin channel get clusters among them. After legalization the cells are held in place
(FIRM), and the stage writes every spare's place to ``spares.tsv`` in the build folder. The
tree stage puts each cluster's four flops on the leaf of its first flop, so that a register
pair built from them sees no skew between its clocks.

A metal-only change can use any spare within reach of the logic it changes. A fix larger than a
cluster takes cells from neighbouring clusters, and a fix on a domain whose cluster is out of
reach must run its wire farther.

The revision byte of the ID register comes from ``rmm_revision``, which synthesis replaces by one
tie cell a bit (``u_ahb.u_revision.bit_0`` to ``bit_7``), kept through the flow. The spare
stage puts a tie of the other value beside each (``u_ahb.u_revision.other_0`` to ``other_7``),
output open. A metal revision moves a bit's net from its tie to the partner. Both ties and the
bit's net are dont_touch and held in place. ``scripts/spare_check.tcl`` checks on any later
database that every spare, tie and tie net is as the stage left it, at its recorded place, that
each revision tie has its partner within 1 um, and that of each pair exactly one tie drives the
bit, with the value of the expected revision byte. A metal revision names its byte and the
spares that it used, which are then held only to their place.

Live framing flag
-----------------

STATUS[4] shows the core's sticky framing flag as it stands. The flag register
``u_carrier_table.framing_seen`` feeds a two-flop synchronizer on ``hclk`` without a reset,
like the core-running synchronizer, and STATUS[4] is its output ANDed with
``~core_reset_hclk``. The core reset clears the flag only at the next ``clk_core`` edge, while
STATUS[0] samples the reset pin itself, so a bare synchronizer could show bits 0 and 4 set
together. The gate makes STATUS[4] read 0 in every read in which STATUS[0] reads 1. It follows
the flag within three ``hclk`` cycles and falls after a CLEAR as the flag does. The bound of
888 ps on every path from ``clk_core`` to ``hclk`` covers the crossing.

Release 1.4 made this change in metal alone on release 1.3's layout, from four spares of the
host cluster ``spare_00`` and metal revision 1 (ID 0x524D4D21), as ``eco/README.rst`` describes.
Release 1.5 carries it in the RTL on new base layers, base revision 3 and metal revision 0
(ID 0x524D4D30). Releases up to 1.3 read STATUS[4] as 0.

Verification
------------

The specification and the Python reference model (``model/rmm_model``) come before the RTL.
The model is bit-exact from the west beats to the east REs and produces the testbench's
expected outputs, committed with their generator in ``tests/cases``. The self-checking
testbench ``tb/rmm_tb.sv`` is written from the specification by an engineer other than the
RTL's author.

.. list-table::
   :header-rows: 1
   :widths: 18 16 66

   * - Run (``+test=``)
     - Case
     - What it checks
   * - ``workload``
     - workload
     - Four phases of two carriers at 256QAM, encoder at full rate, ``m_axis_tready`` high:
       K = 40 at E = 776, K = 6144 at E = 6,424 and at E = 6,144, and K = 40 and 512 mixed at
       E = 1,152 and 1,400 with the comb every 12 REs. Prints ``FIGURE data_re_per_cycle``
       and ``FIGURE unequal_data_re_per_cycle`` (section Throughput) and gives the activity
       for power.
   * - ``short``
     - short
     - K = 40 with F of 1 to 7 at every rv, E of 2 to 600 (N_cb = 192), three modulations,
       replayed over all 64 carriers in three rotations with segments of 16 words, carrier
       STATUS checked while segments fill and drain
   * - ``long``
     - long
     - K = 6144 (R = 193, odd) with F of 5 to 63 at every rv, E of 18,536 to 37,200
       (N_cb = 18,528), the wrap copy
   * - ``switch``
     - switch
     - Two carriers at K = 40, E = 64 and 72, far below the least E. Prints
       ``FIGURE switch_data_re_per_cycle``, the rate that the ingest's load latency leaves
       such blocks (0.1235), with no goal
   * - ``drift``
     - drift
     - Four carriers at 256QAM. First 200 blocks at K = 40 with E of 240 to 360, which load
       about as fast as they are read, so a slot often picks a block just as the other slot
       ends its own. Then 24 blocks of two carriers at K = 40, 512 and 1024 with E above the
       least E, so each slot keeps its carrier. Switch check below
   * - ``qpsk_grid``
     - qpsk_grid
     - Four QPSK carriers whose blocks are larger than their segments, run to completion,
       with the east port held for about 4,000 ``clk_mod`` cycles until the west port stops.
       Then two 256QAM blocks (carriers 62 and 63) are each stalled on a full 16-word segment
       in a partly filled grid word, while a block of every other carrier passes through the
       other slot, and STATUS of each such carrier must read idle (covers ``drained_first`` and
       ``drained_second``)
   * - ``host``
     - host, then loading
     - An update of a busy carrier (refused, new ``c_init`` from its next first block) and of
       an idle one (applied, RE position restarted). Then the loading steps. Carrier 1's second
       beat is held back for 4 core cycles after the idle ingest has taken its first, and
       carrier 2's blocks wait in the input buffer behind a long block and with no region free,
       while STATUS must read loading and CONFIGURE must be refused
   * - ``backpressure``
     - unequal
     - Random ``s_axis_tvalid`` gaps and ``m_axis_tready``, every beat exactly once, unequal
       blocks and a codeword across three blocks
   * - ``reset_core``, ``reset_mod``, ``reset_ahb``
     - traffic
     - Each reset alone in mid-traffic at 16 ns, with an access in the first cycle after it
       ends
   * - ``reset_all``
     - traffic
     - All resets together at 16 ns, started in each phase of a FIFO transfer

Every assertion is paired with a cover of its antecedent, and a run in which an antecedent
never fires fails. The assertions cover both stream handshakes (data held while valid and not
ready), no handshake while a reset is asserted, every RE carrying the filler flag and every RE
carrying the wrap flag against the model, every RE of a partly filled last grid word and of
the next block's first word against the model, and the two cycles of an AHB ERROR response.
The partly filled word is the cover ``partial``. It fires in every run, since most blocks end
with a label count that is not a multiple of 8.

The switch latency and a lost turn at a switch are seen only on the reader's ports, and the
bench reaches no signal inside the design, because the sign-off command also runs it on
netlists. ``tb/switch_check.py`` therefore builds the bench with ``tb/rmm_switch_monitor.sv``
bound into ``rmm_reader`` and runs ``test=drift``, ``test=workload`` and
``test=backpressure``. The monitor holds these rules:

* ``switch_turn_check``: a slot whose offer is valid at its last turn on a block (once that
  block's first bits are out) has the new block's first bits at the reader output 8 cycles
  later, unless its next turn stalls on a full segment. Its cover ``switch_turn_cover`` must
  fire in every run of the check.
* A switch starts at the slot's last turn on its old block, or for an idle slot in the first
  cycle in which the offer register shows the block. The figure
  ``switch_latency_cycles`` is the longest interval from that start to the first
  ``rd_out_valid`` with ``rd_out_block_first`` of the slot, over switches with no stall, and
  must be at most 10.
* In ``test=drift`` the other slot's last turn must fall at every offset from 1 to 10 cycles
  after a switch start and at every odd offset from 1 to 9 cycles before it. A block offered
  while both slots are idle goes to the slot whose turn comes first, so the other slot cannot
  have ended an even number of cycles before.

``test=switch`` is not part of the check, because its slots never have a ready offer at a
last turn.

Whether every beat that the west port has accepted counts for its carrier is also seen only
inside the design. ``tb/loading_check.py`` builds the bench with ``tb/rmm_loading_monitor.sv``
bound into ``rmm`` and runs every run of the bench. From the edge after a beat is accepted
until the sequencer shows the carrier active or holding data after its block's descriptor was
taken, the carrier must in every cycle be active, hold data, or match the ingest's block or one
of the input buffer's two beats (the carrier table's loading test). Three covers
must fire in every run with traffic: a carrier covered by the buffer alone (``buffer_only``),
its block moving from the buffer to the state machine (``load_handoff``) and its descriptor
moving to the sequencer (``desc_handoff``). ``test=host`` must also cover a carrier by the
state machine's block alone (``load_alone``), which catches a block counted a cycle late.

The buffer's second beat is never a carrier's only cover, so the count ``second_only`` is
printed but not required. That would need a block's last beat waiting at the buffer's head
with the next block's first beat behind it. The beat before a last beat never completes a row
for any K of the table, so it never stalls in the funnel, and the last beat leaves the buffer
in the cycle after it reaches the head.

Beyond the sign-off command, the project's own scripts cover a scan shift simulation through
every chain, a four-state Icarus run in which no control output is unknown after reset,
the switch and loading checks above, insertion delay, skew outside the schedule, achieved against planned offsets at SS and FF,
hold-buffer area, SLVT share and utilization.

RTL freeze
----------

The RTL is frozen at commit ``29367c5``: ``rtl/`` there has the tree hash
``331bb3f2bcf59555bf13b16059effc7f75761791`` (``git rev-parse 29367c5:rtl``), and
``design.json`` names the same files. A later RTL change needs a reason from a report, a
review or a failing test, and is recorded with it. Five have been made:

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - Reason
   * - ``221c5a2`` (after ``753102a``)
     - The carrier-table lookup takes a registered copy of the readout's pick for each group of
       eight entries and decodes it in the lookup cycle.
     - Setup missed by 10.9 ps at SS on the lookup select, which reached all 64 entries
       through four buffers (runs ``route_w16`` and ``full_w16``).
   * - ``fce0e47``
     - The reader requests the window's second word only in a turn whose window reaches it.
     - ``test=workload`` read 0.9975 against the throughput goal of 1.0 (run record
       ``throughput_attempts``).
   * - ``2baf80e``
     - Tag bits [11:10] carry the modulation code of each data RE and 0 on a reference RE.
       The ID register's low byte is the revision byte of ``rmm_revision``, 0x20.
     - Release 1.2's change request, until then a patch on release 1.1 (its run record
       ``r7``), and the metal revision, which lets a metal-only release set the ID without
       new base layers (section Spare cells).
   * - ``7f14531``
     - STATUS[4] shows the live framing flag (section Live framing flag). The revision byte is
       0x30.
     - Release 1.4's change, until then a metal-only patch on release 1.3, carried into the RTL
       for release 1.5's new base layers.
   * - ``153f2e8``
     - A beat waiting in the ingest's input buffer counts its carrier as loading. COMMAND and
       DATA0 to DATA3 are cleared by the core reset on ``hclk`` instead of ``hresetn``.
     - STATUS reported a carrier idle, and CONFIGURE changed its segment, after the port had
       accepted the first beats of its next block. An ``hresetn`` assertion inside the setup
       window of the edge that ends a COMMAND write could set ``cmd_req`` and clear the opcode
       or operands, so the core ran a command other than the one written.

The RTL that release run ``r5`` built, at commit ``f3b1cb1``, has the tree hash
``aedb5609c824dbf4ddcfa893cd7b7b63d52f9fc8`` (``git rev-parse f3b1cb1:rtl``), which is the tree
of commit ``221c5a2``. The sign-off command's RTL check passed on that run's netlist, with 159 of
its 72,321 compare points resting on 20,000 random cycles rather than on a proof.

The outline fixed at RTL freeze is a 3:2 die of 272.970 x 181.980 um (49,675 um2) around a core
of 268.650 x 177.660 um (47,728 um2), derived under Core size. The floorplan stage and the
sign-off figures of run ``r5`` read the same outline and areas.

Status of the figures
---------------------

* The compactor-width table comes from ``python3 model/derive_width.py`` on the current model.
  ``python3 model/test_model.py`` passes its 21 tests, including the check that
  ``tests/cases`` matches the model.
* The core size and macro positions come from run ``place_w16`` (commit ``8a433ae``). The
  timing budgets rest on the typical-only SRAM views and are estimates.
* The ingest's load latencies with the reader idle come from its unit bench. Those with both
  slots reading, and the figures of the E_min table, come from the sweep of run record
  ``throughput_claim``. The reader and sequencer latencies are read from their RTL and
  checked by their unit benches, not by the top-level bench.
* The switch latency comes from ``python3 tb/switch_check.py`` at commit ``938abd3``: at most
  9 core cycles over 224 switches of ``test=drift``, 578 of ``test=workload`` and 13 of
  ``test=backpressure``. A switch at a last turn takes 8 cycles, one from an offer to an idle
  slot 8 or 9. Counted from the pick itself, one cycle before the offer register loads, the
  longest is 10. ``switch_turn_check`` checked 556 ready switches (20, 531 and 5 in the three
  runs).
