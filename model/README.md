# Euler Stencil Subsystem: Bit-Exact Model

## 1 Design

The model is a C++17 library that evaluates the kernel graph cell by cell with the FP26 operations of
`fp26.h`. Its evaluation is `model/generated/kernel.cpp`, generated from the graph by
`kernel/emit_cpp.py`, so the model and the datapath share one operation order. Every interior cell
that the device writes must equal the model's cell bit for bit.

Two sweeps are provided. The full-mesh sweep visits the evaluation positions of the whole subdomain
in (k, j, i) order and keeps whole face-flux fields. The tile-order sweep visits them as the
hardware does: tile after tile (tile t = ty·ntx + tx), then plane, row and position, with the −x
flux carried from the previous evaluation, the −y flux from a row delay and the −z flux from a
plane delay. Both must give identical bits and identical flags. The face-operation flags of every
evaluated position and the cell-operation flags of interior positions are collected.

The tile list follows the balanced rule of the specification, section 4.1, for any even tile width.
The counts are ntx = ⌈(Nx − 4)/(TILE_COLS − 4)⌉ and nty = ⌈(Ny − 4)/(TILE_ROWS − 4)⌉. The
(Nx − 4)/2 cell pairs of the interior are shared out among the tile columns and the Ny − 4 interior
rows among the tile rows, so interior widths are even and differ by at most two, interior heights
differ by at most one, and the wider and taller tiles come first. The default tile is 62 × 32 cells
with its halo, and 56 × 32 is the other width that the image can be built with. A tile width that
is odd could give a balanced width above the tile, so the driver refuses it.

The host keeps the two-cell shell. The model's host routine pads the subdomain by two cells, by
periodic wrap or by a mirror wall with the normal momentum negated, and runs the same evaluation
over the padded grid. Its shell cells are the host's result, and its interior cells must equal the
device's, which shows that the flux at the shell interface is bit-identical on both sides. The
bottom and top are always walls.

A separately written double-precision implementation of the scheme gives the flux divergence of
every interior cell. It reads the same FP26 state and coordinate terms, converted to double, and
uses exact constants. The divergence error of a variable is the L2 norm over the interior of the
FP26 divergence minus the double divergence, divided by the L2 norm of the double divergence. The
overall figure is the largest of the five. It is undefined (null) when every reference value is
zero or the state is not finite, and it is large whenever the divergence is itself near zero, as
in the uniform-flow case.

## 2 Build and Commands

The model is built with `make -C model BUILD=../build/model`, which gives `euler_model` and
`fp26_cli`. `make -C model generate` regenerates the kernel from the graph, and
`make -C model check-generated` fails when the committed kernel is not current.
`make -C model cases` rewrites the short cases in `tests/cases/`, and `make -C model check-cases`
fails when they differ from a fresh run. `make -C model stability` runs 5000 steps of a small case
outside CI.

`make -C model fullsize` writes the case folders of the rate shapes under `$(BUILD)/fullsize`, one
Runge-Kutta step of the `bubble` case each, with the checks of the `case` command. The shapes are
128 × 96 × 64, 192 × 64 × 64, 64 × 192 × 64 and 512 × 32 × 48 at 62-cell rows, and 512 × 32 × 48
again at 56-cell rows as `bubble_512x32x48_56`. One shape is written by `make -C model
fullsize-SHAPE` or `fullsize-56-SHAPE`, and `make -j3` runs three side by side. Each case takes
about 95 MB and is not committed.

The driver commands are listed below.

| Command | Action |
|---|---|
| `euler_model case --kind K --shape NXxNYxNZ [--seed S] [--sweeps N] [--tile COLSxROWS] [--out DIR] [--name NAME]` | runs N sweeps in tile order, checks them against the full-mesh sweep and the host's padded evaluation, prints the divergence error of each sweep's input, and writes a case folder under DIR |
| `euler_model run --kind K --shape NXxNYxNZ --steps N [--every M] [--check-every C]` | runs N Runge-Kutta steps with the host's shell and prints mass drift, kinetic energy and the largest value of each variable every M steps |
| `euler_model pprime --shape NXxNYxNZ` | evaluates a uniform p' of 500 Pa at rest and checks its tendency bounds |
| `euler_model order --shape NXxNYxNZ [--tile COLSxROWS]` | lists the evaluations in hardware order as "tile x y z interior" |
| `euler_model tiles --shape NXxNYxNZ [--tile COLSxROWS]` | lists the tiles as "tile x0 y0 cols rows", the first cell and the size with the halo |
| `fp26_cli OP A [B]`, `fp26_cli --batch` | applies one FP26 operation, or one per stdin line "OP A [B]", and prints "RESULT FLAGS" in hex |

The tile is 62 × 32 unless `--tile` is given. The exit status is 0 when every check passed, 1 when
a check failed and 2 for bad arguments.

The case kinds are given below. The base state has θ = 300 K at the ground and N = 0.01 s⁻¹, and it
is hydrostatic. The cells are 3 km wide, Δz is 100 m at the ground and grows by 3% a level, and the
time step is 0.1 s.

| Kind | Initial perturbation | Map factor | x and y boundary |
|---|---|---|---|
| `rest` | none | periodic, slope 1e-4 per cell | periodic |
| `bubble` | warm bubble of 2 K at constant ρθ, with 0.1 m/s and 1e-4 (ρθ)̄ noise | periodic | periodic |
| `random` | ρ' ±1%, u and v ±20 m/s, w ±5 m/s, (ρθ)' ±1% | periodic | periodic |
| `uniform` | u = 10 m/s, v = −5 m/s | flat (m = 1) | periodic |
| `box` | as `bubble` | linear gradient, 1e-4 and 5e-5 per cell | wall |
| `pprime` | (ρθ)' giving p' = 500 Pa on every level | periodic | periodic |
| `flags` | as `random`, with (ρθ)' = −0.7 (ρθ)̄ in one interior cell | periodic | periodic |

## 3 Case Folders

A case folder holds the SDRAM images that the testbench loads and the expected images after each
sweep. Every `.hex` file holds one 32-bit word per line as eight lowercase hex digits, in word
address order from the base of its region. Cells are packed in pairs of nine words and the records
have the layouts of the specification, section 6.2.

The files of a case are listed below.

| File | Content |
|---|---|
| `case.json` | shape, time step, sweep parameters and expected flags |
| `columns.hex` | column records, 8 words a column, loaded at 0xA21000 |
| `levels.hex` | level records, 16 words a level, loaded at 0xA20000 |
| `state_0.hex` | the initial state, loaded into buffer 0 |
| `state_N.hex` | the state after sweep N with the host's shell for the next sweep |

After sweep N the testbench compares every interior cell of the output buffer with `state_N.hex`.
It then writes every shell cell of `state_N.hex` into that buffer, which is the next sweep's input.
Because Nx is even and the shell is two cells deep, the shell occupies whole cell pairs.

The members of `case.json` are given below.

| Member | Meaning |
|---|---|
| `generator` | the driver command that wrote the case |
| `shape` | [Nx, Ny, Nz] for the NX, NY and NZ registers |
| `tile`, `tiles` | tile width and height with halo, and the tile count by the balanced rule |
| `boundary` | the host's shell rule on each axis |
| `dt` | time step in seconds |
| `columns`, `levels`, `initial` | base address, file and word count of each image |
| `sweeps[]` | per sweep: `rk_a`, `rk_b`, `rk_c` as FP26 words for RK_A to RK_C, `buf_sel` for BUF_SEL with its `input`, `start_of_step` and `output` buffers, the `result` file, `fp_flags` of that sweep alone, `fp_flags_sticky` since the first sweep, and the divergence error of its input |

The buffers rotate so that no sweep writes a buffer that it reads. The first sweep of a step reads
its start-of-step buffer as input and writes the intermediate buffer, and the second reads the
intermediate buffer and writes the third one, which starts the next step.

## 4 Checks

The model's own checks are listed below with their bounds.

| Check | Bound |
|---|---|
| tile order against full mesh | identical bits and flags in every case |
| host interface | the host's interior equals the device's, every case and checked step |
| rest case | every variable stays exactly zero |
| uniform flow, flat map | every level stays bit-identical across i and j |
| uniform p' = 500 Pa at rest | the tendency bounds of the specification, section 2.6 |
| closed box, 100 steps | mass drift under 1e-4 of the perturbation mass |
| divergence error, `random` case | under 1e-4 |
