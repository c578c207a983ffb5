..
   ============================================================================
   interface.rst: ports, protocols and registers of the channel
   ============================================================================

##############################
CarabidBeetle-EWC interface
##############################

1 Ports
=======

The channel's ports are given in the following table. Every input is sampled
and every output is launched on the rising edge of the clock in the last
column. Budgets count from the mean clock arrival at the port registers, and
every minimum delay is 0 ns.

=======================  =====  ======  ========  ====  ================================================
Port                     Dir    Width   Clock     Side  Function
=======================  =====  ======  ========  ====  ================================================
``clk``                  in     1                 S     main clock, 142 MHz
``axi_clk``              in     1                 S     AXI4-Lite clock, 71 MHz, edge-aligned with ``clk``
``rst_n``                in     1       clk       S     reset of the ``clk`` domain, active low
``axi_rst_n``            in     1       axi_clk   S     reset of the ``axi_clk`` domain, active low
``pix_valid``            in     1       clk       W     a group is offered
``pix_ready``            out    1       clk       W     the channel takes the group
``pix_data``             in     32      clk       W     four pixels, pixel 0 in bits 7:0
``pix_sof``              in     1       clk       W     first group of a frame
``pix_eol``              in     1       clk       W     last group of a row
``edge_valid``           out    1       clk       E     a map word is offered
``edge_ready``           in     1       clk       E     the collector takes the map word
``edge_data``            out    48      clk       E     map word, pixel i in bits 12i+11:12i
``rec_valid``            out    1       clk       E     a record is offered
``rec_ready``            in     1       clk       E     the collector takes the record
``rec_data``             out    32      clk       E     record
``s_axi_awvalid``        in     1       axi_clk   S     write address valid
``s_axi_awready``        out    1       axi_clk   S     write address ready
``s_axi_awaddr``         in     8       axi_clk   S     write byte address
``s_axi_wvalid``         in     1       axi_clk   S     write data valid
``s_axi_wready``         out    1       axi_clk   S     write data ready
``s_axi_wdata``          in     32      axi_clk   S     write data
``s_axi_wstrb``          in     4       axi_clk   S     write byte strobes
``s_axi_bvalid``         out    1       axi_clk   S     write response valid
``s_axi_bready``         in     1       axi_clk   S     write response ready
``s_axi_bresp``          out    2       axi_clk   S     write response
``s_axi_arvalid``        in     1       axi_clk   S     read address valid
``s_axi_arready``        out    1       axi_clk   S     read address ready
``s_axi_araddr``         in     8       axi_clk   S     read byte address
``s_axi_rvalid``         out    1       axi_clk   S     read data valid
``s_axi_rready``         in     1       axi_clk   S     read data ready
``s_axi_rdata``          out    32      axi_clk   S     read data
``s_axi_rresp``          out    2       axi_clk   S     read response
``test_mode``            in     1                 S     test mode, 0 in functional operation
``scan_en``              in     1                 S     scan shift enable
``scan_in``              in     8                 S     scan chain inputs
``scan_out``             out    8                 S     scan chain outputs
=======================  =====  ======  ========  ====  ================================================

The port budgets are given in the following table.

================================  ===================================  ======
Ports                             Input and output delay               Load
================================  ===================================  ======
``pix_*``                         3.2 ns                               10 fF
``edge_*``                        3.5 ns                               30 fF
``rec_*``                         3.8 ns                               30 fF
``s_axi_*``                       5.6 ns                               20 fF
``rst_n``, ``axi_rst_n``          7.04 ns to their synchronizers
Test ports (shift mode)           8 ns (20% of 40 ns)                  20 fF
================================  ===================================  ======

Every input is driven by an ``sg13g2_buf_4``.

2 Streams
=========

The three streams use the valid/ready handshake. A transfer takes place on
every rising edge of ``clk`` at which valid and ready are both high. A source
that raises valid keeps it and its data unchanged until the transfer. The
channel's outputs follow that rule, and the channel never waits for ready
before raising valid. ``pix_ready`` may fall without a transfer.

``pix_ready`` is low while ``clk`` is in reset and in the first cycle after it,
during a flush, and while ``stall`` or ``hold`` is set (specification, section
5.1). ``edge_valid`` and ``rec_valid`` are low while ``clk`` is in reset. Each
leaves its register through a gate with the internal reset, so that it falls
at the edge at which the reset asserts (specification, section 6).

The map stream carries exactly one word for every group accepted, in the order
of the groups, excluding flush padding. The record stream carries the records
in the order of the map words that gave them. The two output streams are
independent: a low ``rec_ready`` does not stop the map stream until the record
FIFO stalls the channel, and the reverse.

3 AXI4-Lite slave
=================

3.1 Protocol
------------

The slave has one write and one read in flight at most. ``s_axi_awready`` is
high while no write address is held and no response is waiting, and
``s_axi_wready`` while no write data is held and no response is waiting. The address and the data may come in either order or
together. The register is written at the edge at which the second of the two
is taken, and ``s_axi_bvalid`` rises after that edge. ``s_axi_arready`` is high
while no read data is waiting. The read data is sampled at the edge that
takes the read address, and ``s_axi_rvalid`` rises after that edge.

During a reset of ``axi_clk`` every ready and valid output is low, and the
readies are high from the ``axi_clk`` edge that ends the reset, the second
after ``axi_rst_n`` rises.

Address bits 7:2 select a register. An address with bits 1:0 not zero, or
with no register, gives the response DECERR (``2'b11``), read data 0, and no
write. Every other access gives OKAY (``2'b00``). ``s_axi_wstrb`` selects the
bytes written; a byte with its strobe low keeps its value. The bits of a
command (``CONTROL.FLUSH``, ``CONTROL.CLEAR``, the ``STATUS`` error bits) act
only where the strobe of byte 0 is high.

3.2 Registers
-------------

The registers are given in the following table. RW registers are in the
``axi_clk`` domain and take their reset value at a reset of ``axi_clk``. The
status and counters are in the ``clk`` domain.

=======  ===================  ======  ============  ==========================================================
Offset   Name                 Access  Reset         Contents
=======  ===================  ======  ============  ==========================================================
0x00     ``ID``               RO      0x45574302    bits 31:8 identifier 0x455743, bits 7:0 revision
0x04     ``CONTROL``          RW      0x00000000    bit 0 FLUSH, bit 1 CLEAR
0x08     ``STATUS``           RO/W1C  0x00000000    bit 0 FLUSH_BUSY, bit 1 SOF_ERROR, bit 2 EOL_ERROR
0x0C     ``PARAMETERS``       RO      0x00001003    bits 3:0 P, bits 15:8 record FIFO depth
0x10     ``THRESHOLD``        RW      0x00002080    bits 7:0 grey threshold T, bits 15:8 magnitude threshold TM
0x14     ``WIDTH_LIMITS``     RW      0x3FFF0000    bits 13:0 WIDTH_MIN, bits 29:16 WIDTH_MAX, 1/16 pixel
0x18     ``GAP_LIMITS``       RW      0x3FFF0000    bits 13:0 GAP_MIN, bits 29:16 GAP_MAX, 1/16 pixel
0x1C     ``COLUMN_WINDOW``    RW      0x03FF0000    bits 9:0 COL_FIRST, bits 25:16 COL_LAST, columns
0x20     ``GROUP_COUNT``      RO      0             groups accepted
0x24     ``EDGE_COUNT``       RO      0             edges in the map words sent to the output buffer
0x28     ``RECORD_COUNT``     RO      0             measurement records written to the FIFO (markers aside)
0x2C     ``FRAME_COUNT``      RO      0             frames started
0x30     ``STALL_COUNT``      RO      0             cycles with ``stall`` set
0x34     ``HOLD_COUNT``       RO      0             cycles with ``hold`` set
=======  ===================  ======  ============  ==========================================================

Bits not listed read 0 and ignore writes. The offsets 0x38 to 0xFC hold no
register, so a read or write of any of them (0x3C and 0xFC among them) gives
DECERR. The reset values of the limits accept every measurement and the reset
value of ``COLUMN_WINDOW`` covers every column, so no record is sent until
limits are written.

``ID``: bits 7:0 hold the revision of the function (specification, section
1), which is 0x02 from release 1.2.

``COLUMN_WINDOW``: measurement records are sent only for the columns
``COL_FIRST`` to ``COL_LAST``, both included (specification, section 3.11).
The register was added in release 1.2. Up to release 1.1, offset 0x1C gave
DECERR and read data 0. ``COL_FIRST`` lies in bytes 0 and 1 and ``COL_LAST``
in bytes 2 and 3, and each byte is written only where its strobe is high. A
bound therefore changes in one step only when both of its strobes are high
(``s_axi_wstrb`` 0x3 for ``COL_FIRST``, 0xC for ``COL_LAST``, 0xF for both),
and a frame copies the bytes as they stand at its first group.

``CONTROL.FLUSH``: writing 1 requests a flush. The bit reads 1 from the write
until the flush has ended. Writing 0 has no effect, and a request during a
flush is ignored.

``CONTROL.CLEAR``: writing 1 clears every counter. The bit reads 0.

A command (``CONTROL.FLUSH``, ``CONTROL.CLEAR`` and the write-1-to-clear
``STATUS`` bits) acts at the ``clk`` edge one ``clk`` cycle after the
``axi_clk`` edge that writes it. The path from the AXI4-Lite inputs into the
``clk`` domain therefore has a whole ``clk`` period.

``STATUS.FLUSH_BUSY`` reads 1 while a flush is pending or running. ``SOF_ERROR``
and ``EOL_ERROR`` are set at the edge that accepts a group whose marker does
not match the count (specification, section 2.2) and cleared by writing 1.

The counters are 32 bits wide and wrap. They are cleared by a reset of ``clk``
and by ``CONTROL.CLEAR``, and not by a reset of ``axi_clk``. ``EDGE_COUNT`` and
``RECORD_COUNT`` count one ``clk`` cycle after their map word or record is
written to the output buffer or the FIFO. A word is presented from the edge
that writes it into an empty output buffer, and the FIFO presents a record
from the edge after the one that writes it, one record a cycle.

3.3 Requests that meet
----------------------

The outcome where two requests meet on one register or resource is given in
the following table.

==========================================================================  ========================================================
Case                                                                        Outcome
==========================================================================  ========================================================
A read and a write of one register taken at the same edge                   the read returns the value before the write
A write to a setting during a frame                                         used from the next frame that starts after the write
A write at the edge that accepts a frame's first group                      used from the frame after that one
A counter read while it counts                                              the value at the edge that takes the read address
A counter event at the edge where ``CONTROL.CLEAR`` acts                    lost; the counter reads 0 after the clear.
                                                                            ``EDGE_COUNT`` and ``RECORD_COUNT`` also lose the words
                                                                            and records written at that edge
``STATUS`` write of 1 that acts at the edge that sets the same bit          the bit stays set
A flush request during a row                                                the flush starts after the row's last group
A flush request during a flush                                              ignored
A reset of ``clk`` during a transfer on any stream                          the transfer is lost, and valid and ready fall
A reset of ``axi_clk`` during a write or read                               the access is lost, and no response is sent
A reset of ``clk`` during a flush                                           the flush ends
A command that acts before the ``clk`` edge that ends a reset of ``clk``    dropped; one that acts at that edge takes effect one
                                                                            cycle later
A reset of ``axi_clk`` while a flush is pending or running                  the flush still starts at the row end and runs to its
                                                                            end, and ``CONTROL.FLUSH`` reads 1 until it has ended
``COLUMN_WINDOW`` written at the edge that accepts a frame's first group    not included in that frame's copy, used from the next
                                                                            frame that starts after the write
``COLUMN_WINDOW`` written during a frame                                    used from the next frame that starts after the write,
                                                                            and the frames already queued keep their windows
A reset of ``axi_clk`` alone with frames queued                             the queued frames keep their copies, ``COLUMN_WINDOW``
                                                                            reads 0x03FF0000, and the first frame accepted after
                                                                            the reset uses every column unless the register is
                                                                            written before its first group
A reset of ``clk`` alone                                                    ``COLUMN_WINDOW`` keeps its value, and the window in use
                                                                            returns to every column until the first frame after
                                                                            the reset loads its copy, taken at its first group
A flush while ``COLUMN_WINDOW`` is not at its reset value                   the register and the queued copies are unchanged, the
                                                                            frames ahead of the flush finish with their own
                                                                            windows, and the frame after it takes its copy at its
                                                                            first group
A copy with ``COL_FIRST`` greater than ``COL_LAST``                         the frame sends no measurement record and no marker,
                                                                            and ``RECORD_COUNT`` does not change. Its map words are
                                                                            sent as before
==========================================================================  ========================================================
