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

## 5 Framing Model

The framing model (`murphi/framing.m`, specification section 8.11) was added at 6daa675 with four
answers of up to two payload words, an owed EVENT, a three-word bridge FIFO, three closes and a
flush run of eight words. On a clean build folder of 48c3995, with the same rumur, gcc and one
verifier thread, `make -j3 model` ran the three models and all eleven fault variants in 54 s of
wall time. The framing model printed

    No error found.
    44572 states, 131027 rules fired in 0s.

and its variants stopped at these errors.

| Variant | States | Rules in trace | Error |
|---|---|---|---|
| no flush run (release 1.1) | 2,821 | 12 | a packet sent whole after the last close is lost |
| run counted while closed | 14,326 | 20 | a packet sent whole after the last close is lost |
| run after core resets only | 3,311 | 12 | a packet sent whole after the last close is lost |
| EVENT not kept | 5,989 | 27 | a packet overtakes the owed EVENT |

The release 1.1 trace is the following. The framer sends the sync word of answer 0, which has no
payload, and the host takes it. A bridge-side reset cuts answer 0 there, and the host does not drop
it before the reopen, as a host stalled through the close would not. After the reopen the framer
sends answer 1, also without payload. The host takes its sync, header and info words as words 1 to
3 of answer 0, fails the header CRC, hunts, and skips the header CRC of answer 1, whose loss is
the error. A hand run of the same variant with the bridge-side reset's guard set to false gave the
same trace with a core reset in its place (core reset without pause, core leaves reset, link
reopens), 13 rules long. This is the failing reset run of release 1.1 and directed test 8 of the
specification. The variant that runs only after core resets gives the bridge-side trace unchanged.
In the variant that counts filler while the link is closed, the same cut is followed by eight
counted words during the close, and answer 1 follows the reopen at once. In the EVENT variant a
pausing core reset with the host idle is followed by the run of eight words, and the host then
accepts answer 0 while the EVENT is owed.

The checks that no variant reaches were each seen to fail on a planted fault. With a filler word
accepted as a payload CRC, the model stops after 14 rules at "the host accepts a packet that was
not sent whole". With EVENT_KEPT off and the overtaking assertion removed, it stops after 42 rules
at the invariant "the owed EVENT is accepted when no close follows it". Assertions placed by hand
showed that the model reaches a close during a run (4 rules), a close with the host behind the
first of two payload words (11), filler taken as payload (12) and as header CRC (10), acceptance of
a two-word payload (14), of the EVENT after a run (27), and of a packet after all three closes
(28), and the host's drop (4).

Hand runs with other sizes, each compiled the same way, are listed below. The run lengths show
that the model needs a run of the longest payload and its CRC, and at least the three header words.
For the device that count is 1,025 words, five fewer than the 1,030 of the interface document.

| Change to the committed model | States | Result |
|---|---|---|
| run of 2 words | 3,939 | packet lost |
| run of 3 words | 42,551 | no error |
| run of 7 words | 43,700 | no error |
| payloads of up to 3 words, run of 3 | 12,094 | packet lost |
| payloads of up to 3 words, run of 4 | 58,327 | no error |
| 4 closes, 6 answers | 209,856 | no error, 0.6 s |
| 4 closes, 5 answers, payloads up to 3, FIFO of 4 | 236,236 | no error, 0.6 s |

The filler check at 48c3995 printed the following for the interface value.

    (a) pass: filler is not the sync word
    (b) pass: header CRC of (F, F) is 0x6522DF69
    (c) pass: w1 passing with (w1, F) is 0x101B2F50, no legal device header
    (d) pass: no payload of 1 to 1024 filler words passes its CRC

The interface document had given this word 1 as 0x101B3E50, which fails its header CRC with zlib
as well as with the framer's function. It was corrected at 48c3995. Its type is 0x10 either way.
The package does not hold FILLER_WORD yet, so the unit test checks 0x00000000 as given by the
interface document. Its 13 cases passed in 0.6 s, and a wrong CRC polynomial and a narrowed header
rule, each planted in the script, were caught by it.

Not checked: the framing model has no word values, timing, host requests or resends, and it
covers neither the EVENT of a sweep that becomes done nor the queues ahead of the framer. The
wider sizes above are not part of `make model`. The RTL of the flush run was not yet written, so
nothing here was checked against it.
