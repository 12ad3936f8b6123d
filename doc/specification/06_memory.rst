6 Memories and SDRAM Layout
===========================

6.1 Cell format
---------------

A cell is 144 bits in SDRAM. Variable v occupies bits 26v+25 to 26v, and
bits 143 to 130 are written as zero. The window buffer keeps only bits 129
to 0. Two cells form a pair of 288 bits held in nine consecutive 32-bit
SDRAM words, the first cell in bits 143:0 and word 0 holding bits 31:0.

6.2 SDRAM map
-------------

The SDRAM is one 512 Mbit x32 SDR device (4 banks, 8,192 rows, 512
columns), addressed in 32-bit words. A word address is 24 bits wide:
bank (23:22), row (21:9) and column (8:0).

============  ===========  ===========  ===================================
Region        Base         Words        Content
============  ===========  ===========  ===================================
Buffer 0      0x000000     0x360000     state, up to 786,432 cells
Buffer 1      0x360000     0x360000     state
Buffer 2      0x6C0000     0x360000     state
Levels        0xA20000     0x001000     per-level terms, 16 words a level
Columns       0xA21000     0x134000     per-column terms, 8 words a column
Free          0xB55000     rest         unused
============  ===========  ===========  ===================================

Cell (i, j, k) of a buffer is cell number c = (k·Ny + j)·Nx + i, in pair
c/2 at word offset 9·(c/2). Nx must be even, so every row starts a pair.

A column record holds one FP26 value in the low 26 bits of each word, in
this order: ``col_sx``, ``col_sy``, ``col_ax``, ``col_ay``, ``col_cx``,
``col_cy``, then two zero words. Column (i, j) is record j·Nx + i. The
region holds 157,696 records and ends at 0xB54FFF, which covers the
157,286 columns that a legal START allows (Nx·Ny at most 786,432 / 5).

A level record holds, in this order: ``lev_rho``, ``lev_rt``, ``lev_rrt``,
``lev_pb``, ``lev_rdz``, ``zf_rho``, ``zf_rt``, ``zf_rrt``, ``zf_pb``,
``zf_wl0``, ``zf_wl1``, ``zf_wl2``, ``zf_wr0``, ``zf_wr1``, ``zf_wr2``, and
one zero word. Level k is record k.

6.3 Core memory port
--------------------

Every requester in the core clock domain (read streamers, write streamer,
coordinate loader and host bridge) uses one port type toward the SDRAM
arbiter.

=============  ======  =======  ===========================================
Signal         Dir     Width    Meaning
=============  ======  =======  ===========================================
``cmd_valid``  out     1        request valid
``cmd_ready``  in      1        request accepted
``cmd_write``  out     1        1 for a write
``cmd_addr``   out     24       first word address
``cmd_len``    out     10       words minus one (1 to 512 words)
``wr_valid``   out     1        write word valid, in request order
``wr_ready``   in      1        write word accepted
``wr_data``    out     32       write word
``rd_valid``   in      1        read word, in request order
``rd_data``    in      32       read word
``rd_last``    in      1        last word of a read request
``wr_done``    in      1        one pulse when a write request's last
                                word is in the SDRAM
=============  ======  =======  ===========================================

A request is at most 512 words, so ``cmd_len`` is at most 511 and its
bit 9 is always zero. The limit is the depth of each port's read and write
FIFOs in the speed bridge, since the arbiter grants a segment only when the
whole of it fits. The engine's requests are at most one tile row of 288
words or one row of column records of 488 words, and the host bridge's at
most 256 words. A requester issues a read only when it has room for every
word of it, so read data has no ready. Write data may follow its command by any number of
cycles. The controller splits a request that crosses an SDRAM row boundary.

A request is complete when its ``wr_done`` pulse or its ``rd_last`` word
has arrived. A reset of either clock domain closes the speed bridge, and
the controller's ``core_open`` output falls (section 7.6). Every request
that is not complete at that core edge is lost. No more read words and no
``wr_done`` arrive for it, its accepted write words are discarded, and the
SDRAM words of a lost write are undefined over its whole range. A requester
that is not reset with the closing domain must drop its count of such
requests and issue them again after ``core_open`` has risen. The ports
take a command in the first cycle with ``core_open`` high. In this image
the SDRAM domain is never reset without the core domain, so no requester
watches ``core_open``.
