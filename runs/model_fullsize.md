# Model Run: Full-Size Case

## 1 Run

The bit-exact model ran one Runge-Kutta step of the full-size case, 128 × 96 × 64 cells with a warm
bubble, in tile order (12 tiles of 56 × 32). Each sweep was checked against the full-mesh sweep and
against the host's padded evaluation, and the divergence error of each sweep's input was measured
against the double-precision reference. The model was built with g++ 12 at -O2 on a 2.0 GHz Xeon
host, and the command was

    build/model/euler_model case --kind bubble --shape 128x96x64 --sweeps 2

The driver printed these lines.

    case bubble 128x96x64 seed 1, 12 tiles of 56x32, dt 0.1 s
    sweep 1  tile order 24.85 s  flags 0  tile==full yes  host interface yes
    sweep 1  divergence error  rho 7.144e-06  mu 5.411e-06  mv 5.411e-06  mw 5.625e-06  th 6.231e-06  overall 7.144e-06
    sweep 2  tile order 25.73 s  flags 0  tile==full yes  host interface yes
    sweep 2  divergence error  rho 1.002e-05  mu 6.170e-06  mv 6.158e-06  mw 5.613e-06  th 7.632e-06  overall 1.002e-05
    real	3m16.810s

## 2 Results

The figures of the run are given below. A sweep has 743,712 evaluations for 684,480 interior cells.

| Figure | Sweep 1 | Sweep 2 |
|---|---|---|
| Tile-order sweep time | 24.85 s | 25.73 s |
| Time per evaluation | 33.4 µs | 34.6 µs |
| Tile order equal to full mesh | yes | yes |
| Host interface equal to device interior | yes | yes |
| FP_FLAGS | 0 | 0 |
| Divergence error, largest variable | 7.1e-6 (ρ') | 1.0e-5 (ρ') |

The divergence error stays within about 1.3 times the FP26 unit roundoff of 2^-17 (7.6e-6). The
whole run, with the full-mesh sweeps, the host's padded sweeps and the reference, took 3 min 17 s.

The same step was run on the `random` case (ρ' ±1%, u and v ±20 m/s in every cell), with these
lines. Other jobs shared the host, so the sweep times vary by about 20%.

    case random 128x96x64 seed 1, 12 tiles of 56x32, dt 0.1 s
    sweep 1  tile order 19.68 s  flags 0  tile==full yes  host interface yes
    sweep 1  divergence error  rho 5.322e-06  mu 5.429e-06  mv 5.409e-06  mw 6.012e-06  th 6.198e-06  overall 6.198e-06
    sweep 2  tile order 23.95 s  flags 0  tile==full yes  host interface yes
    sweep 2  divergence error  rho 6.332e-06  mu 6.213e-06  mv 6.215e-06  mw 6.229e-06  th 6.977e-06  overall 6.977e-06

## 3 Not Covered

The runs compare the model with itself in two orders and with the double-precision scheme. They do
not involve the RTL.

## 4 Balanced Tiles at 62-Cell Rows

The tile list now shares the interior cell pairs and rows evenly among the tiles, and the default
tile is 62 × 32. The model was run again on the four rate shapes at 62-cell rows and on
512 × 32 × 48 at 56-cell rows, at commit da6c5c8, with

    make -C model BUILD=$PWD/build/model fullsize-SHAPE
    make -C model BUILD=$PWD/build/model fullsize-56-512x32x48

Two or three shapes ran side by side on the 15-core host, so the wall times include that sharing.
The driver printed these lines for 512 × 32 × 48.

    case bubble 512x32x48 seed 1, 9 tiles of 62x32, dt 0.1 s
    sweep 1  tile order 6.05 s  flags 0  tile==full yes  host interface yes
    sweep 1  divergence error  rho 1.036e-05  mu 5.420e-06  mv 5.424e-06  mw 5.626e-06  th 6.215e-06  overall 1.036e-05
    sweep 2  tile order 6.91 s  flags 0  tile==full yes  host interface yes
    sweep 2  divergence error  rho 1.496e-05  mu 6.169e-06  mv 6.168e-06  mw 5.593e-06  th 7.586e-06  overall 1.496e-05
    case bubble 512x32x48 seed 1, 10 tiles of 56x32, dt 0.1 s
    sweep 1  tile order 6.03 s  flags 0  tile==full yes  host interface yes
    sweep 2  tile order 7.01 s  flags 0  tile==full yes  host interface yes

The tiles of each shape are given below, widths and heights with the halo, against the fixed-step
tiles of release 1.0 at 56-cell rows. The three release 1.0 shapes get the same balanced tiles at
both widths.

| Shape | Release 1.0, 56 | Balanced, 56 | Balanced, 62 |
|---|---|---|---|
| 128 × 96 × 64 | 12: W 56, 56, 24; H 32, 32, 32, 12 | 12: W 46, 46, 44; H 27 | 12: W 46, 46, 44; H 27 |
| 192 × 64 × 64 | 12: W 56, 56, 56, 36; H 32, 32, 8 | 12: W 52, 52, 50, 50; H 24 | 12: W 52, 52, 50, 50; H 24 |
| 64 × 192 × 64 | 14: W 56, 12; H 32 (six), 24 | 14: W 34, 34; H 31 (six), 30 | 14: W 34, 34; H 31 (six), 30 |
| 512 × 32 × 48 | 10: W 56 (nine), 44; H 32 | 10: W 56 (four), 54 (six); H 32 | 9: W 62 (two), 60 (seven); H 32 |

The results of the runs are given below. Every sweep gave "tile==full yes" and "host interface
yes" with flags 0.

| Shape | Tile | Wall time | Divergence error, sweeps 1 and 2 |
|---|---|---|---|
| 128 × 96 × 64 | 62 × 32 | 69.8 s | 7.144e-6, 1.002e-5 |
| 192 × 64 × 64 | 62 × 32 | 69.8 s | 7.353e-6, 1.014e-5 |
| 64 × 192 × 64 | 62 × 32 | 68.6 s | 7.339e-6, 1.005e-5 |
| 512 × 32 × 48 | 62 × 32 | 62.1 s | 1.036e-5, 1.496e-5 |
| 512 × 32 × 48 | 56 × 32 | 62.1 s | 1.036e-5, 1.496e-5 |

The images of 512 × 32 × 48 at the two widths are byte-identical (state after each sweep, column
and level records), and so are the images of 128 × 96 × 64 at 62 and those that the driver
built from a clean export of commit ce945ee wrote at 56. The divergence errors of 128 × 96 × 64 equal those of
section 1, because the state does not depend on the tiling. Each case folder takes about 95 MB and
none is committed.

These runs check the model against itself in two orders and against the double-precision scheme.
They do not involve the RTL, and the 192 × 64 × 64 and 64 × 192 × 64 images were not compared with
a release 1.0 run.
