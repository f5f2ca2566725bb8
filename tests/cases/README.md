# Testbench cases

The files here are written by the reference model with `python3 model/gen_cases.py` and must not be edited by hand. `python3 model/test_model.py` fails when they no longer match the model. Every file is `$readmemh` text whose first line is a comment naming that command, followed by one hex word per line.

## Cases

| case | carriers | content |
|---|---|---|
| workload | 0 and 1, 256QAM | four phases, each after both carriers have drained: K = 40 at E = 776, K = 6144 at E = 6,424, K = 6144 at E = 6,144, and K = 40 and 512 mixed at E = 1,152 and 1,400 with the comb every 12 REs; each block first and last, rv and F random |
| short | 0 (256QAM), 1 (16QAM), 2 (QPSK) | K = 40 with F from 1 to 7 at every rv, E from 2 to 600 (N_cb = 192) |
| long | 0 (256QAM), 1 (64QAM) | K = 6144 with F from 5 to 63, each rv once, E from 18,536 to 37,200 (N_cb = 18,528) |
| switch | 0 and 1, 256QAM | 16 blocks each at K = 40 with E = 64 and 72, sent alternately |
| unequal | 0 (64QAM), 1 (256QAM), 2 (16QAM) | a long K = 6144 block beside a codeword of E = 4,710 in three K = 2048 blocks, a new codeword in mid stream, short blocks arriving later |
| qpsk_grid | 0 to 3 (QPSK), 62 and 63 (256QAM) | K = 6144 blocks of 9,300 labels against segments of 64 to 256 words, then K = 1024 blocks of 96 and 320 words against segments of 16 words, which the bench sends one at a time |
| host | 0 and 1 | an update of a busy carrier and one of an idle carrier |
| traffic | 0, 5 and 63 | a small mix for the reset and backpressure runs |
| drift | 0 to 3, 256QAM | 200 blocks at K = 40 with E of 240 to 360, then 24 blocks of carriers 0 and 1 at K = 40, 512 and 1024 with E of 680 to 1,592 |
| loading | 1 (64QAM), 2 (16QAM), 3 (QPSK) | twice a K = 6144 block of carrier 1 followed by a K = 40 block of carrier 2, then three K = 40 blocks of carrier 3 against a 16-word segment and a last K = 40 block of carrier 2 |

Every case starts each carrier with a first block, so it can be replayed after a reset once the carriers have been configured again while idle. Every case holds at least one RE with the filler flag and one with the wrap flag.

## Files

A case NAME has four files.

| file | word | content |
|---|---|---|
| NAME_sizes.hex | 32 bits | counts and per-carrier offsets |
| NAME_beats.hex | 100 bits | west beats in send order |
| NAME_commands.hex | 224 bits | CONFIGURE commands in issue order |
| NAME_expect.hex | 64 bits | expected east REs, grouped by carrier |

The sizes file holds, in order: the number of beats, the number of commands, the number of expected REs, the number of expected data REs, 64 per-carrier RE counts, and 64 per-carrier indexes of the carrier's first RE in the expect file.

| beats bits | field |
|---|---|
| [47:0] | `s_axis_tdata` |
| [48] | `s_axis_tlast` |
| [96:49] | `s_axis_tuser` |
| [99:97] | 0 |

A block ends at its tlast beat. The filler positions of streams 0 and 1, and the positions from K+4 on in a block's last beat, carry random bits, which the design must ignore.

| commands bits | field |
|---|---|
| [127:0] | DATA0 to DATA3, DATA0 in the top word |
| [133:128] | carrier |
| [136] | expected refused flag (RESULT0 bit 0) |
| [191:160] | wait count N |
| [223:192] | beat index B |

No beat from index B on may be sent until the command has completed, and the command is issued only after at least N expected REs of its carrier have arrived. Commands with B and N at 0 are the initial configuration after reset. The host case has two more:

- Carrier 0 is updated while busy, one RE into its second block. Only c_init and modulation change, and they act from the carrier's next first block. The block that follows the command continues the old codeword. The other fields are sent unchanged and are refused.
- Carrier 1 is updated once every RE it has sent so far has arrived, so the carrier is idle and every field is applied. The update restarts the carrier's RE position at 0. Scale is changed only in an update of this kind.

| expect bits | field |
|---|---|
| [15:0] | I |
| [31:16] | Q |
| [47:32] | tag |
| [48] | `m_axis_tlast` |
| [49] | filler flag |
| [50] | wrap flag |
| [63:51] | 0 |

Bits [48:0] equal {`m_axis_tlast`, `m_axis_tdata`}. The flags mark a data RE that holds a coded bit from a reader turn whose consumed positions contain at least one NULL position (filler flag) or cross from position N_cb-1 to 0 (wrap flag). The turns are counted from the block start, eight coded bits to a turn and fewer in the last one, and a turn's consumed positions run from its start position to its last taken bit. Reference REs have both flags at 0.

Within a carrier the REs must arrive in file order. The order across carriers depends on timing and is not checked.
