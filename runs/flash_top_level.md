# Run Record: Configuration Flash at the Top Level

## 1 Runs

The flash scenarios of `tb/scenario_flash.cpp` were run on the full top with a behavioural W25Q128JV
on the flash pins (`tb/spi_flash_model.cpp`). Every flash instruction went through `FLASH_CMD` and
`FLASH_DATA` on the host link. The flash build is the full top with `-GWATCHDOG_CYCLES=100000`, so
the watchdog expires 4 ms after the oscillator reset instead of 10 s, through the top's own parameter
that the image leaves at its default. The command was

    taskset -c 4,5 python3 -m pytest -q -p no:cacheprovider tests/top/test_top_flash.py -rA --durations=0

on c33a58d with the test file of f561989, and it closed with `7 passed, 6 skipped in 320.40s`, the flash build
included (147 s on two cores). The runs are listed below.

| Scenario | Build | Simulated | Wall | Result |
|---|---|---|---|---|
| `flash-model` | flash | none | 0.2 s | 26 of 26 planted misuses flagged, legal sequence clean |
| `flash-misuse`, four plants | flash | 3.686 ms | 22 s | fails with the four expected texts, as intended |
| `flash-update` | flash | 6.117 ms | 37 s | pass: 68 frames, 911 packets, 856 bytes programmed, 1,005 read |
| `flash-update` | golden | 6.123 ms | 2 s | pass, one RELOAD pulse |
| `flash-watchdog` | flash | 5.728 ms | 34 s | pass: one pulse at 4,010.300 us, one cut frame |
| `flash-dead-bridge --dead=clock` | flash | 5.101 ms | 28 s | pass: one pulse at 4,010.300 us, no frame |
| `flash-dead-bridge --dead=cable` | flash | 5.102 ms | 35 s | pass: one pulse at 4,010.300 us, no frame |

The watchdog run reports

    [  5331.269 us] user reset pressed at 2662.324 us in the Page Program
    [  5331.940 us] PROGRAMN low from 4010.300 to 4012.300 us, watchdog started at 10.300 us
    result  flash: 9 frames, 1 cut, 8 status reads (2 busy), 257 bytes read, 1 pages programmed, 0 erases

so the pulse came exactly 100,000 osc_clk periods after `osc_rst_n` rose, lasted 50 periods (2 us),
and fell inside the 2.6 ms core reset, which neither moved nor stopped it. The update run saw
PROGRAMN low from 6,106.500 us for 2.000 us, between the RELOAD write (6,105.735 us) and its
acknowledge (6,106.624 us), and no pulse before it, 2 ms past the confirmed watchdog's expiry.

## 2 Faults Met on the Way

No fault was found in `rtl/flash`. The testbench needed the changes below.

PROGRAMN cannot be seen at the top's pin in Verilator. The output assigns `1'bz` when released,
which Verilator reduces to a constant 0, so `programn_n` reads low for the whole run and the
existing end-of-run check could only read `FLASH_STATUS`. The scenarios read the driver
(`programn_low` in `flash_port`) instead, made readable with the serial clock `cclk` and `osc_rst_n`
by `tb/flash_probes.vlt`.

The first short period tried was 50,000 cycles (2 ms). The update run then failed with

    2633.840 us: FLASH_STATUS 0x24 after configuration, expected 0xC
    6092.148 us: 1 PROGRAMN pulses after a confirmed watchdog period, expected 0

because the watchdog pulsed at 2,010.3 us and the host link answered only at 2,633 us. The core is
held in reset for 65,536 osc_clk cycles after power-up too, since the reset button's synchronizer
leaves its reset at the pressed level, and the registers answer only after that. The period of the
flash build was raised to 100,000 cycles.

With the bridge clock stopped from time zero, the host model flagged `OE_N rose in the cycle that
RD_N rose` at the first edge after 4.1 ms. Two-state simulation starts the bridge port's registers
at zero, and their reset takes effect only on a bridge clock edge. The dead-clock run now lets the
clock run for 1 us before it stops. Two checks of the scenarios were wrong at first and were
corrected: WEL stays set after a Page Program cut in mid-byte, because the program never started,
and LED 2 stays lit with the cable out, because it shows the bridge clock.

## 3 Planted Faults

The flash model's own scenario drives planted pin sequences straight into the model, and each of its
26 checks was flagged. Through the host link, the four misuses named for the model failed the run:

    flash at 2656.744 us: Page Program at 0x030000 without Write Enable, ignored
    flash at 2684.244 us: Page Program of 32 bytes at 0x0310F0 wraps at the page boundary
    flash at 2735.424 us: instruction 03h while busy, ignored
    flash at 3215.444 us: Sector Erase (20h) at 0x033100 not aligned to its 4096 bytes

Six faults were planted in copies of the RTL with `pytest -m slow tests/top/test_top_flash.py`, at
f561989, on one core in 26 min. Each failed its scenario, as listed below.

| Fault | File | Scenario | First text |
|---|---|---|---|
| pulse of PULSE_CYCLES / 2 | `config_reload.sv` | update | `PROGRAMN pulse of 1000 ns, specified 2000 ns` |
| CONFIRM ignored | `config_reload.sv` | update | `FLASH_STATUS 0xC after CONFIRM, expected 0x14` |
| watchdog reset by the core reset | `flash_port.sv` | watchdog | `0 PROGRAMN pulses after the watchdog period` |
| MISO sampled a bit early | `flash_spi.sv` | update | `JEDEC ID reads 0x280` |
| no hold-off while busy | `flash_port.sv` | update | `/CS rose after 19 bits of instruction 9Fh, in mid-byte` |
| period not passed to the flash port | `chepstow_top.sv` | dead bridge | `0 PROGRAMN pulses with a dead bridge` |

The CONFIRM fault was first expected to give a pulse at expiry, and the test failed on its text. The
confirm level stays high, which also holds the pulse off, so the watchdog stops with neither
CONFIRMED nor PULSED set. The test now expects the status text, and passed when run again.

## 4 Line Coverage

`make -C tb coverage` was run at a5842e9, before this work, and on the tree of f561989, which adds
`flash-update` to the runs. Both used a build with two Verilator jobs. The folder figures are given
below, and the other folders were unchanged.

| Folder | Lines | Hit before | Hit after | Before | After |
|---|---|---|---|---|---|
| flash | 87 | 54 | 85 | 62.1% | 97.7% |
| all | 7,392 | 6,668 | 6,699 | 90.2% | 90.6% |

By file, `flash_spi.sv` went from 10 to 30 of 30 lines, `flash_port.sv` from 21 to 26 of 26 and
`config_reload.sv` from 23 to 29 of 31. The two lines missed are the watchdog's expiry branch, which
the coverage build cannot reach in a short run with the image's 10 s period. The flash build runs
that branch in CI.

## 5 The 10 s Period

`make tb-flash-watchdog` runs `flash-dead-bridge --dead=clock` on the full top with the image's own
period. The top level simulates about 0.18 ms a second here, so the run takes about 15 hours. It was
started on the build of c33a58d and had reached about 0.9 s of simulated time after 86 min. Its
result is not in this record.

## 6 Not Checked

The datasheet was not read in this work. The model's instruction behaviour, figures and section
numbers come from the W25Q128JV datasheet as known, and must be checked against a copy of revision F.
The model has no clock-to-output delay, so the capture margin of MISO at the pins, the delay of
`USRMCLK` and the board's routing are not checked. The golden image was run only with the default
watchdog period, so its lack of a watchdog rests on the flash port's block testbench. Nothing was
run on hardware.
