# Reference model

The package `rmm_model` is a bit-exact model of the slice's data path from the west beats to the east REs. It starts from the three encoder streams d0, d1 and d2 of a block and does not turbo encode. Each carrier's REs come out in order, and the order across carriers is left to the design. It needs Python 3.11 and numpy.

| module | content |
|---|---|
| turbo_sizes.py | the 188 interleaver sizes K (3GPP TS 36.212, Table 5.1.3-3) and the filler range at each K |
| ratematch.py | sub-block interleaver, NULL mask, circular buffer and bit selection from k0 (3GPP TS 36.212, section 5.1.4.1), grouped into reader turns |
| scrambler.py | Gold sequence with the 1600-step advance as a GF(2) matrix (3GPP TS 36.211, section 7.2) |
| mapper.py | labels, QPSK to 256QAM levels (3GPP TS 36.211, section 7.1) and the scaled I/Q words |
| exciter.py | carrier configuration, blocks and beats, codewords across blocks, the reference comb and the tag |

The scripts are run from the repository root:

| command | result |
|---|---|
| `python3 model/test_model.py` | unit tests, and a check that tests/cases/ matches the model (`python3 -m pytest model` also works) |
| `python3 model/gen_cases.py [NAME ...]` | writes the testbench cases into tests/cases/ |
| `python3 model/derive_width.py` | least compactor width and the worst NULL run in one turn |

## Compactor width

For every K of the table, every filler count F below the table step at K, and every start position p in [0, N_cb), `derive_width.py` measures how many positions the window needs to hold eight non-NULL positions. The window wraps at N_cb. The results are:

| K range | table step | least width |
|---|---|---|
| 40 to 512 | 8 | 16 |
| 528 to 1024 | 16 | 11 |
| 1056 to 2048 | 32 | 11 |
| 2112 to 6144 | 64 | 12 |

The least COMPACT_WIDTH is 16. The only windows that need all 16 positions are at K = 40 with F of 5 to 7, starting at p = 190 or 191. A 15-position window there holds only seven valid positions. Positions 190 and 191 (v1 and v2 of the last column) are followed by the start of the buffer, where every other position of stream 0 is a dummy or filler bit. This worst window runs across the wrap, so it relies on the wrap copy. The most NULL positions skipped in one turn is 8.

A width of 16 is the lowest the requirements allow and has no margin. The planned 32 covers every block with 16 positions to spare.
