RSMP interface
==============

Every port has a register next to its pin. Inputs enter a skid buffer, outputs
leave from a flop, and every ready is driven by a flop. Streams are per lane
and packed into vectors, lane ``j`` at bits ``[48j+47:48j]`` or
``[32j+31:32j]``. The block is built with two lanes (``LANES`` = 2). The tables
give each width that follows ``LANES`` as a formula, with its value at two
lanes beside it, and the RTL takes 3 and 4 lanes as well. A transfer takes
place on a rising edge of its clock where valid and ready are both high.

Ports
-----

Video in (``vclk``, west edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=================  ===  ============  =======  =================================
port               dir  width         2 lanes  meaning
=================  ===  ============  =======  =================================
``vin_tvalid``     in   ``LANES``     2        sample valid, per lane
``vin_tready``     out  ``LANES``     2        sample taken, per lane
``vin_tdata``      in   ``48*LANES``  96       sample, 48 bits per lane
``vin_tlast``      in   ``LANES``     2        last sample of a run (pass 1) or
                                               of a line (bypass)
``vin_tuser``      in   ``LANES``     2        first sample of a frame
=================  ===  ============  =======  =================================

Positions (``vclk``, west edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

================  ===  ============  =======  ==================================
port              dir  width         2 lanes  meaning
================  ===  ============  =======  ==================================
``pos1_valid``    in   ``LANES``     2        pass-1 word valid, per lane
``pos1_ready``    out  ``LANES``     2        pass-1 word taken
``pos1_data``     in   ``32*LANES``  64       pass-1 words, 32 bits per lane
``pos1_restart``  out  1             1        pass-1 sources restart at the next
                                              frame
``pos2_valid``    in   ``LANES``     2        pass-2 word valid, per lane
``pos2_ready``    out  ``LANES``     2        pass-2 word taken
``pos2_data``     in   ``32*LANES``  64       pass-2 words, 32 bits per lane
``pos2_restart``  out  1             1        pass-2 sources restart at the next
                                              frame
================  ===  ============  =======  ==================================

The position word is given in the specification (:doc:`plan`). While
``posN_restart`` is high, ``posN_ready`` is low. The first word that the block
takes after ``posN_restart`` falls must be the first word of a frame.

Frame store (``vclk``, north edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

==================  ===  =====  ===============================================
port                dir  width  meaning
==================  ===  =====  ===============================================
``fs_wr_valid``     out  1      write word valid
``fs_wr_ready``     in   1      write word taken
``fs_wr_data``      out  192    four samples of one column
``fs_wr_addr``      out  22     tile row [21:15], tile column [14:8], word [7:0]
``fs_wr_last``      out  1      word 255 of a tile
``fs_rd_valid``     in   1      read word valid
``fs_rd_ready``     out  1      read word taken
``fs_rd_data``      in   192    four samples of one column
``fs_rd_addr``      in   22     as ``fs_wr_addr``
``fs_rd_last``      in   1      word 255 of a tile
==================  ===  =====  ===============================================

``fs_rd`` restarts with ``pos2_restart``. While it is high, ``fs_rd_ready`` is
low, and the first word that the block takes after it falls must be word 0 of
tile (0, 0) of the first whole frame after the one that the frame store was
sending when the restart rose. Every pass-2 position source sends that frame
first. Any other first word is a broken first word of that frame (see Requests
that meet).

Video out (``vclk``, east edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=================  ===  ============  =======  =================================
port               dir  width         2 lanes  meaning
=================  ===  ============  =======  =================================
``vout_tvalid``    out  ``LANES``     2        output valid, per lane
``vout_tready``    in   ``LANES``     2        output taken
``vout_tdata``     out  ``48*LANES``  96       output sample, 48 bits per lane
``vout_tlast``     out  ``LANES``     2        a run's last output (bypass:
                                               copied from ``vin_tlast``)
``vout_tuser``     out  ``LANES``     2        the lane's first output of a
                                               frame (bypass: copied from
                                               ``vin_tuser``)
=================  ===  ============  =======  =================================

Registers, clocks, resets and test (south edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=================  ===  =====  ================================================
port               dir  width  meaning
=================  ===  =====  ================================================
``apb_psel``       in   1      APB3 select (``pclk``)
``apb_penable``    in   1      APB3 access phase
``apb_pwrite``     in   1      write
``apb_paddr``      in   12     byte address
``apb_pwdata``     in   32     write data
``apb_prdata``     out  32     read data
``apb_pready``     out  1      low only during ``pclk`` reset
``apb_pslverr``    out  1      error response
``irq``            out  1      level interrupt (``pclk``)
``vclk``           in   1      video clock
``vrst_n``         in   1      video reset, asynchronous, active low
``pclk``           in   1      APB clock
``prst_n``         in   1      APB reset, asynchronous, active low
``test_mode``      in   1      scan test: reset synchronisers bypassed
``scan_en``        in   1      scan shift
``scan_in``        in   16     scan chain inputs
``scan_out``       out  16     scan chain outputs
=================  ===  =====  ================================================

Registers
---------

The registers are 32 bits wide at word addresses. Every access completes in
one access phase (``apb_pready`` high). An address that is not listed, a byte
address that is not a multiple of 4, a write to a read-only register and a
refused value give ``apb_pslverr`` and change nothing. Reserved bits read as
zero. The reset values are those of the two-lane build, and the fields that
follow ``LANES`` give their two-lane bits as well.

=======  ===========  ====  =============  ====================================
offset   name         type  reset          fields
=======  ===========  ====  =============  ====================================
0x000    ID           RO    0x5253_4D02    [31:8] "RSM", [7:0] ``LANES``
0x004    CTRL         RW    0x0000_0002    [0] ENABLE, [1] BYPASS
0x008    LANE_EN      RW    0x0000_0003    [LANES-1:0] enabled lanes ([1:0]
                                           at two lanes), reset to all lanes
0x00C    P1_SIZE      RW    0x0870_0F00    [11:0] DW, [27:16] SH (pass 1)
0x010    P2_SIZE      RW    0x0870_0F00    [11:0] DW, [27:16] SH (pass 2)
0x014    STATUS       RO    0              [0] pass-1 busy, [1] pass-2 busy,
                                           [3:2] mode in force (0 off,
                                           1 bypass, 2 resampling), [4] mode
                                           change pending
0x018    ERROR        W1C   0              [LANES-1:0] pass-1 run error per
                                           lane, [LANES+7:8] pass-2 run error
                                           per lane, [16] frame-store order
                                           error (at two lanes [1:0], [9:8]
                                           and [16])
0x01C    FRAMES       RO    0              [7:0] pass-1 frames done,
                                           [15:8] pass-2 frames done
0x020    IRQ_MASK     RW    0              as ERROR; ``irq`` is the OR of
                                           ERROR and IRQ_MASK
=======  ===========  ====  =============  ====================================

LANE_EN accepts the low ``L`` lanes with ``L`` a divisor of ``LANES``: 0x1 and
0x3 at two lanes, as built, 0x1 and 0x7 at three, and 0x1, 0x3 and 0xF at four.
Any other value gives ``apb_pslverr`` and is not written. P1_SIZE and P2_SIZE
refuse a zero width or height in the same way. P1_SIZE also refuses a height,
and P2_SIZE a width, below the number of lanes that LANE_EN enables, so every
enabled lane has a run in every frame of each pass. LANE_EN in turn refuses a
value that enables more lanes than P1_SIZE's height or P2_SIZE's width. Each of
these checks uses the other registers' current values. Each size register is
written whole in one write, and its pass takes it at its next frame start, but
not while a mode change waits (:doc:`plan`, Reset, modes and frame
synchronisation).

STATUS bit 0 (pass-1 busy) is set inside a pass-1 frame, from the first
``vin_tuser`` sample taken on any lane until every enabled lane has finished
the frame, and while the pass-1 tile buffer still holds words that have not
left on ``fs_wr``. Bit 1 (pass-2 busy) is set inside a pass-2 frame, from word
0 of tile (0, 0) until every enabled lane has finished the frame, while the
pass-2 tile buffer holds words or is part-way through a frame, and while pass 1
has written more frames than pass 2 has begun. A change from resampling, to
another mode or to another LANE_EN, passes through off (0) for one ``vclk``
cycle with bit 4 set.

STATUS, ERROR and FRAMES are copies that the ``vclk`` side returns in each
configuration handshake, so they are a few ``pclk`` cycles old. A write of 1
to an ERROR bit clears it on the ``vclk`` side at the next handshake, and the
cleared value shows up to two handshakes later. Where an error and its clear
meet in one ``vclk`` cycle, the error is kept.

Requests that meet
------------------

==========================================  ==================================
case                                        outcome
==========================================  ==================================
position FIFO holding one entry, written    the word is written; the read
and read in one cycle                       that cycle returns the older
                                            entry from the prefetch register,
                                            never the SRAM address being
                                            written
pass-1 bank write by two lanes in one       lower lane first; the other lane
cycle (``LANES`` = 3)                       holds its output one cycle or
                                            more; outputs are never lost or
                                            reordered within a lane
``fs_rd`` word with an unexpected address   order error, set once; the tile
or ``fs_rd_last``                           being filled is taken as complete
                                            (for a frame's first word, tile
                                            (0, 0), and the frame starts), and
                                            words are dropped up to the next
                                            tile of the frame or the next
                                            frame's start (:doc:`plan`, Tile
                                            order and column groups)
APB write to CTRL or LANE_EN during a       the register takes the value at
mode change                                 once; the ``vclk`` side applies
                                            the newest snapshot at its next
                                            idle point, so the last write
                                            wins
APB write to a size register mid-frame      the pass takes it at its next
                                            frame start; while a mode change
                                            waits, the frames of the drain
                                            keep the sizes in force
refused LANE_EN or size value               ``apb_pslverr``, register
                                            unchanged
ERROR clear and a new error in one cycle    error kept
transfer in the first ``vclk`` cycle after  no transfer: readies stay low
``vrst_n`` rises                            until the reset synchroniser
                                            releases and the configuration
                                            snapshot arrives
APB access in the first ``pclk`` cycle      completes normally once
after ``prst_n`` rises                      ``apb_pready`` is high (one
                                            cycle after the synchroniser
                                            releases); an access while
                                            ``apb_pready`` is low waits
==========================================  ==================================

Resets
------

No port accepts a transfer while the logic behind it is in reset. A ``vclk``
reset alone holds every ``vclk`` ready and valid low and keeps the registers
but ERROR and FRAMES, which it clears. A ``pclk`` reset alone holds
``apb_pready`` low, returns the registers to their reset values and leaves the
``vclk`` side running in its current mode until the handshake delivers the
default configuration, which then takes effect as a mode change. The frames
that the drain finishes come out as configured before the reset.

Both clocks must run while either reset is asserted.

With ``test_mode`` at 1 the reset synchronisers are bypassed, and each reset
port drives its domain's reset pins directly. In scan test the tester drives
``vrst_n`` and ``prst_n`` on the test clock like every other input, and holds
them high while ``scan_en`` is 1 so that shifting loses no bit. Sign-off times
them in the shift mode as inputs of the 40 ns test clock, with the other
ports' share of 20%: recovery and removal at every reset pin are checked.
