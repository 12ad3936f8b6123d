# Model Run: Host Link and Tile Commit

## 1 Runs

Both Murphi models were checked with Rumur 2025.02.02 from the Debian package `rumur`, the
verifiers compiled by gcc 12.4 at -O2 -mcx16 with one verifier thread each (`MODEL_THREADS`,
given to `rumur --threads`) and run on a 15-core AMD EPYC host shared with other work. The models
and their sizes are described in the specification, section 8.11. On a clean build folder of
35797e6, where rumur had been installed by the `rumur` step of `murphi/Makefile`, the command

    make -j3 model

ran both models and every fault variant in 39.3 s of wall time and printed these lines.

    link:    No error found.  2573878 states, 7572052 rules fired in 36s.
    commit:  No error found.  204 states, 1012 rules fired in 0s.

The link verifier also reported "trying to prove remaining liveness constraints" and found none
failing, so the host can finish from every reached state. The state counts are those of the first
runs (59b45a5), which let rumur take a thread for every core of the host and gave the link model
in 48 s.

The wider runs of `make -C murphi BUILD=$PWD/build/murphi wide -j2` on the same tree printed
these lines, in 95 s of wall time.

    two link losses:  No error found.  6217060 states, 20087748 rules fired in 92s.
    two core resets:  No error found.  5390776 states, 17230982 rules fired in 72s.

No model runs past the five-minute limit of the makefile. Without rumur on PATH, and not as root,
`make model` stops with

    rumur not found: install the Debian package rumur (apt-get install rumur) or set RUMUR

which was seen as user nobody on a build folder in /tmp before rumur was installed.

## 2 Counterexamples

The first version of the link model failed twice, and each failure changed the design.

The first trace had the host resume at tile 0 after DONE, because the copy of the last tile was
still queued when it read STATUS. The link then dropped, the old copy was discarded and latched as
the cut tile 1, while the resume had set DONE_TILES back to 0. The cut tile was beyond the legal
resume point. The fix keeps DONE_TILES through a resume, which is safe because repeated tiles are
rewritten with the same values.

The second trace carried a copy of sweep 0 across the START of sweep 1. It was discarded after a
link loss and latched as the cut tile of sweep 1, again beyond DONE_TILES. The fix latches a cut only
for copies whose sequence equals the latched SWEEP_SEQ, and the host must now change SWEEP_SEQ from
one sweep to the next.

Three further rules were built in from the start and kept because their fault variants fail. The
traces are listed below with their length.

| Variant | Steps at 59b45a5 | Rules at 35797e6 | Error |
|---|---|---|---|
| no idle gate after a core reset | 8 | 7 | wr_done the bridge does not expect |
| parameter registers reset by the core | 45 | 36 | host received a tile of the wrong data |
| resume reads BUF_SEL | 63 | 47 | host received a tile of the wrong data |
| cut latched for any sequence | 95 | 80 | a paused sweep can be resumed at its cut tile |
| resume lowers DONE_TILES | 88 | 57 | a paused sweep can be resumed at its cut tile |
| commit, no done bypass | 6 | 6 | wr_done for a slot with no open tile |
| commit, no open stall | 3 | 3 | a tile opens into a slot still in use |

The rules at 35797e6 are those fired after the start state in the error trace. The first runs
used a thread for every core, so a variant could stop at a different first error from one run to
the next, as the BUF_SEL variant did then, and their traces were longer. With one thread the
breadth-first search runs in one order, and a second run of `make -B -C murphi faults` gave the
same trace lengths and state counts. Each one is a directed test of the specification, section 8.12. The traces are regenerated
by `make model`, and each check was seen to fail on its variant.

## 3 Before and After

The table below follows the link model from its first version to the run of 35797e6.

| Figure | First link model | Final link model, 59b45a5 | Final link model, 35797e6 |
|---|---|---|---|
| result | invariant "a paused sweep can be resumed at its cut tile" failed | no error | no error |
| states | 66,028 and then 108,079 before the error | 2,573,878 | 2,573,878 |
| verifier threads | one for every core | one for every core | 1 |
| run time | below 1 s | 48 s | 36 s |

## 4 Not Checked

Two design choices were turned off by hand and gave no error at this size: epoch tags on read
returns, which the idle gate makes redundant, and WINC on a write open at a core reset, which the
host's rule of holding START until every write is acknowledged makes redundant. They stay in the
design. The link model does not cover premature host time-outs, two link losses together with two core
resets, shapes of more than two tiles, MEM_RD, TRACE_RD, EVENT packets or the speed-bridge
handshake, and it treats every packet but the MEM_WR payload as atomic. The commit model has no core
reset. The RTL was written after these runs and has not been checked against the models by any
equivalence or refinement step.
