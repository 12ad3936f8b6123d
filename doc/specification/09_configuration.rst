9 Trace, Flash and Configuration
================================

9.1 Trace
---------

The trace buffer holds 6,144 entries of 72 bits in 24 EBR, as six banks of
1,024 entries. An entry holds a 32-bit core cycle stamp (71:40), a source
(39:36), an event code (35:32) and a 32-bit payload (31:0). The stamp is
the number of core_clk edges from the release of the core reset to the
cycle in which the event was presented, modulo 2^32.

Up to eight sources, numbered at the top level, present an event with
``valid``, a 4-bit code and a 32-bit payload, and at most one entry is
written per cycle. The capture, trigger and read rules, the entry format
and the outcome of a core reset are given in the interface specification,
section 2.7, and the registers in its section 2.5.

The buffer is a one-port-per-side SRAM, which leaves a read of the address
written in the same cycle undefined. A word read of the entry that the
capture writes in that cycle therefore takes the written entry from a
register beside the SRAM.

9.2 Trace capture ports
-----------------------

``trace_capture`` runs on core_clk with the core reset. Its sizes and
register offsets are in the package ``trace_pkg``.

===================  ======  ======  ======================================
Signal               Dir     Width   Meaning
===================  ======  ======  ======================================
``clk``              in      1       core_clk
``rst_n``            in      1       core reset, asynchronous, active low
``event_valid``      in      8       event valid, one bit per source
``event_code``       in      8 × 4   event code per source
``event_payload``    in      8 × 32  payload per source
``reg_write``        in      1       write to a trace register this cycle
``reg_index``        in      2       register offset from 0x20
``reg_write_data``   in      32      write data
``reg_read_data``    out     32      register at ``reg_index``, same cycle
``read_valid``       in      1       ``TRACE_RD`` word request
``read_index``       in      15      word index, below 18,432
``read_data_valid``  out     1       word returned
``read_data``        out     32      word
===================  ======  ======  ======================================

The trace registers never stall the bus. A word request may be made every
cycle, and its word returns exactly ``READ_LATENCY`` = 4 cycles later, in
request order.

9.3 Flash images
----------------

The configuration flash holds a golden image and a primary image, assembled
by ``ecpmulti``. The golden image is a build variant with only the host
bridge, the registers, the clocks and the flash port, from which the host
can rewrite the primary image. It is the same top level built with the
define ``GOLDEN_IMAGE``, which leaves out the stencil engine, the SDRAM
controller and the trace capture and builds the flash port with
``PRIMARY`` = 0.

Each image is packed with a next-boot address that points at the other
image, the primary pointing at the golden image and the golden image at the
primary. A PROGRAMN pulse after a good primary load therefore loads the
golden image, and a pulse from the golden image loads the primary again.
This rule is needed because a primary image can pass its load check and
still have a dead host bridge (for example after a wrong pin assignment).
If the next-boot address pointed at the primary itself, the watchdog would
reload the same bad image forever.

The flash map of a 128 Mbit device is given below. An uncompressed
LFE5U-85F image is 1,927,725 bytes, so each 4 MiB slot has room for it.

===========  ==========  ================================================
Region       Address     Content
===========  ==========  ================================================
Primary      0x000000    256 fill bytes, then the primary image
Golden       0x400000    256 fill bytes, then the golden image
Free         0x800000    not used by configuration
Jump table   0xFFFF00    jump to the golden image at power-up
===========  ==========  ================================================

The device loads the image at 0x000000 at power-up. A primary that fails
its load check makes the device follow the jump table to the golden image.
``ecpmulti`` writes that table only when a third image follows the golden
image, so the assembly script takes it from a second run and copies it into
the two-image file. The script then unpacks both images from the file and
fails unless the primary boots 0x400000 next, the golden image boots
0x000000 next and the top sector holds the jump. The host rewrites only the
primary slot, from the first 4 MiB of an assembled file, and must never
erase the golden slot or the top sector.

9.4 Flash port
--------------

The host drives the flash (an SPI NOR device in mode 0, single I/O) through
``FLASH_CMD`` and ``FLASH_DATA``. SELECT drives the chip select low. A write
to ``FLASH_DATA`` sends BYTES + 1 bytes, most significant byte first from
bits 31:24 when four bytes are sent, and a read returns the bytes received
in that transfer, the last in bits 7:0. The serial clock is core_clk
divided by 2 × ``HALF_PERIOD`` (12.5 MHz with the default of 2) and leaves
on the configuration clock pin through ``USRMCLK``. MISO is sampled at the
end of each high half period.

A write to ``FLASH_CMD`` or ``FLASH_DATA`` and a read of ``FLASH_DATA`` are
held off (``reg_ready`` low) while a transfer runs, so the host needs no
polling between transfers and the chip select never changes in mid-byte.
A flash command is one or more transfers between a SELECT write of 1 and
one of 0.

The flash and reload registers are placed at 0x28 to 0x2C, and their
fields are listed in the interface specification, section 2.5.

PRIMARY reads 1 in the primary image and 0 in the golden image, so
``FLASH_STATUS`` reads 0x0C in a primary image just configured and 0x00 in
the golden image. WATCHDOG is set while the watchdog counts, CONFIRMED after a ``CONFIRM`` write has
reached it and PULSED after PROGRAMN has been driven. The last three cross
from osc_clk and appear two core cycles late. A ``RELOAD`` write of any
other value is ignored, so a register burst over the block cannot reload
the device.

9.5 Reload and watchdog
-----------------------

The fabric cannot start a reconfiguration, so an open-drain user output
drives PROGRAMN on the board, which is an assumed board feature. The output
is released (high impedance) except during a pulse, when it is driven low
for ``PULSE_CYCLES`` osc_clk cycles (50 by default, 2 µs). The pulse must
last at least 1 µs. The host pulses it with a ``RELOAD`` write after an
update.

In the primary image a watchdog pulses PROGRAMN when the host has not
confirmed the image within ``WATCHDOG_CYCLES`` osc_clk cycles of
configuration, which brings up the golden image. The default of 250,000,000
cycles is 10 s at 25 MHz. The host confirms by a ``CONFIRM`` write after it
has read the version register. The watchdog pulses at most once, and the
golden image has none.

The watchdog and the pulse run on osc_clk under its power-up reset, so a
primary whose PLL never locks is still reloaded, and neither a core reset
nor a host bridge reset restarts or stops the count. ``CONFIRM`` and
``RELOAD`` cross from core_clk as levels through two-flop synchronizers.
The confirm level is sticky on the osc_clk side. A reload request is held
until the osc_clk side acknowledges it, and the pulse starts on the rising
edge of the request. A core reset can therefore lose a reload in flight but
cannot create one.

A core reset alone releases the chip select, stops the serial clock low and
ends a transfer in mid-byte, which leaves the flash with an incomplete
command that the host must send again. It clears
``FLASH_CMD`` and the confirm and reload levels, and the first cycle after
it accepts a register access. Only the power-up reset of osc_clk clears the
watchdog, CONFIRMED and PULSED.

9.6 Flash port ports
--------------------

``flash_port`` takes its register bus on core_clk and runs the watchdog on
osc_clk. Its parameters are ``PRIMARY``, ``HALF_PERIOD``,
``WATCHDOG_CYCLES`` and ``PULSE_CYCLES``, and its register offsets are in
the package ``flash_pkg``.

===================  ======  ======  ======================================
Signal               Dir     Width   Meaning
===================  ======  ======  ======================================
``core_clk``         in      1       register and SPI clock
``core_rst_n``       in      1       core reset, asynchronous, active low
``osc_clk``          in      1       25 MHz board oscillator
``osc_rst_n``        in      1       power-up reset, synchronized to
                                     osc_clk
``reg_valid``        in      1       access to a flash register, held
                                     until ``reg_ready``
``reg_write``        in      1       1 for a write
``reg_index``        in      3       register offset from 0x28
``reg_write_data``   in      32      write data
``reg_ready``        out     1       access completes this cycle
``reg_read_data``    out     32      register at ``reg_index``
``flash_cs_n``       out     1       flash chip select, bank 8
``flash_mosi``       out     1       flash data in, bank 8
``flash_miso``       in      1       flash data out, bank 8
``programn_n``       out     1       open drain to PROGRAMN, high
                                     impedance when released
===================  ======  ======  ======================================

The serial clock has no port. It drives the configuration clock pin through
``USRMCLK``, so synthesis must read the ECP5 cell library before the
sources (``read_verilog -lib +/ecp5/cells_bb.v``). In simulation (``SIMULATION`` defined) the pin is the signal
``cclk`` inside the ``flash_mclk`` instance.

9.7 Verification
----------------

The unit testbenches check the trace capture (arm, mask, drops, trigger
with a post count, forced trigger, wrap, reads while armed and a reset in
mid-capture) and the flash port (SPI transfers against a flash model, the
hold-off, watchdog expiry, ``CONFIRM``, ``RELOAD`` with and without the key,
pulse width and core resets in mid-transfer). Each must fail on the planted
faults that its test lists.

A testbench of ``config_reload`` alone runs it at its default period and
counts osc_clk rising edges from the release of its reset, the first edge
after the release being edge 1. ``programn_low`` must rise at edge
250,000,000 and at no earlier edge, and stay high for 50 edges. A confirm
level sampled at that edge or any earlier one must stop the watchdog, one
sampled at the next edge must leave the pulse whole, and a second reset must
restart the count from its own release.

The board test plan for this section has three cases: an intact primary
image with a dead host bridge must end in the golden image without host
action, a corrupted primary must fall back to the golden image at power-up,
and a confirmed primary must stay loaded.
