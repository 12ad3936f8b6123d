# Testbench Run: SDRAM Controller Against the SDRAM Model

## 1 Runs

The SDRAM controller (rtl/sdram) was run in Verilator 5.046 with two core ports of random traffic
against the testbench's SDRAM model, which checks the timing parameters, the power-up sequence, the
mode register and the refresh interval. Requests are 1 to 256 words long, cross rows, and go to
three rows in each of the four banks, so row hits, row misses and bank interleaving all occur. Reads
cover only words whose writes have been acknowledged, and every read word and every stored word is
compared. The commands were

    make -C tb selftest
    make -C tb sdram-bench
    build/tb/sdram/Vsdram_controller --seed=N [--no-core-reset] [--no-sdram-reset]

The model self-tests plant each violation once and also run the legal neighbour of each sequence.
All 39 pass, for example

    ok   sdram check tRCD flags the planted violation   sdram 100.992 us: tRCD violated on bank 0: 16.0 ns, needs 20.0 ns
    ok   sdram check refresh interval flags the planted violation   ... 4 refreshes in 101.6 us, more than 8 overdue
    ok   link host flags device words on consecutive edges   device words on two consecutive edges

## 2 Forwarded Clock Pad Model

The first bench run saw no command at all. The simulation branch of sdram_clock_out then drove the
pin through `assign #(PAD_DELAY) pad = level` with a 4.5 ns delay. A continuous assignment delay is
inertial, so it swallowed the 4 ns clock pulses, and Icarus and Verilator both held the pin
constant. The next form, `pad <= #(PAD_DELAY) ~clk`, lost the inversion in Verilator 5.046, which
takes the right side when the delay ends. The testbench carried a substitute with one delayed
process per clock edge until the pad model was rewritten to a delay shorter than the half period,
and the substitute was then removed. The controller now takes a forwarded clock 3.25 ns behind
sdram_clk in place of the capture clock, and the bench drives it.

Two-state simulation also starts every output register at zero, which is a LOAD MODE command on the
pins. The model therefore ignores the pins until the design has held its reset for two core cycles.

## 3 Results

The results with seed 1 (600 us of traffic and a 200 us drain) on the controller committed at
cdfd5b3 are given below.

| Run | Requests | Words written | Words read | Errors |
|---|---|---|---|---|
| no resets | 1,493 | 27,773 | 20,331 | 0 |
| core reset alone at 270 us | 1,575 | 27,151 | 20,368 | 0 |
| SDRAM reset alone at 425 us | 1,241 | 21,502 | 16,607 | 0 |
| core reset, then SDRAM reset | 1,351 | 21,983 | 16,825 | 723 read mismatches, 1,828 stored words wrong |

In the core-reset runs a request is issued in the first core cycle after the reset ends, and no
port accepted or returned a transfer while in reset. With `--plant-wrong-word` one stored bit is
flipped behind the controller after the traffic stops, and the final comparison reports
"1 committed words differ in SDRAM". The read comparison failed on every word in the first runs,
while the clock pad model was wrong (section 2). The largest gap between refreshes was 9.0 us
against an average limit of 7.8 us, inside the eight refreshes that may be postponed.

## 4 Open Fault

A core reset followed later by an SDRAM-domain reset corrupts writes. In the first version found,
with seed 1, a write of 175 words at 0x800241 was accepted at 428.85 us, during the SDRAM
re-initialization, got its `wr_done` at 536.89 us, and read back wrong at 539.73 us. Seeds 2, 3 and
4 failed the same way, each reset alone passed with the same seeds, and the controller at cdfd5b3
still fails. At 9908631 the SDRAM-domain reset alone fails as well, with 708 read mismatches and
1,823 stored words wrong, while the core reset alone and the run without resets still pass. With
the command path of c4248f2 (prefetched head segment, decisions registered a cycle ahead) the
SDRAM-domain reset alone no longer fails at seed 1, because whether a transfer is in flight when the
reset arrives depends on the controller's timing. Its test now runs seeds 1 to 5 and fails if any
seed fails; seeds 3 to 5 fail there, against seeds 1 to 4 before the change.
`TB_WATCH=<word address>` makes the bench print the history of one word (acceptance, `wr_done`,
resets) to help find the fault. The fault is in the controller or its speed bridge and is left to
its owner. The testbench treats an SDRAM-domain reset as a restart of the model (open rows dropped,
the power-up sequence checked again), because the PLL loss that causes it stops the SDRAM clock as
well.

## 5 Not Checked

Setup and hold at the SDRAM pins are not checked, since the pad delays are fixed figures of the
simulation models, and the capture phase is covered only by the scrambled bus between tOH and tAC.
Power-down, self refresh and interleaved bursts are not used by the controller and are not modelled.
