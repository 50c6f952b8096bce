Iwana-DPP interface
===================

This document specifies what you see at the chip's ports and registers. The
behaviour behind them is in the specification.


Registers
---------

Registers are 32-bit words at 16-bit word addresses, reached through the
SPI target. Bits not listed read 0 and ignore writes. Addresses that are not
listed read 0 and ignore writes.

=======  =================  ======  ==========  ===============================================
address  name               access  reset       content
=======  =================  ======  ==========  ===============================================
0x0000   ``ID``             RO      0x1DA0_0100 design code and revision
0x0001   ``CHIP_NUMBER``    RW      0           bits 7:0, the header's source byte
0x0002   ``SOFT_RESET``     RW      0           bits 3:0 capture 0-3, bit 4 readout, bit 5
                                                event pipeline; a domain is held in reset
                                                while its bit is 1
0x0003   ``BUS_CAL``        RW      0           for bus k: bits 4k+1:4k sample offset (0-3),
                                                bit 4k+2 swap request (write 1, reads 0); any
                                                write marks every bus that is out of reset
                                                calibrated
0x0004   ``TRIG_CTRL``      RW      0           bit 0 local trigger enable, bit 1 external
                                                trigger enable
0x0005   ``TRIG_THRESH``    RW      0x0100      bits 13:0, core-channel trigger threshold
0x0006   ``HIT_THRESH``     RW      0x0080      bits 13:0, hit threshold
0x0007   ``PRETRIG``        RW      64          bits 7:0, pre-trigger length in words
                                                (0 to 224)
0x0008   ``GATES``          RW      see below   bits 8:0 ``BASE``, bits 17:9 ``FLAT``, bits
                                                20:18 ``G``
0x0009   ``RISE_BAND``      RW      0x000F_FC00 bits 9:0 ``RT_MIN``, bits 19:10 ``RT_MAX``
0x000A   ``COEF_SET``       RW      0           bit 0, the coefficient set that the next event
                                                uses
0x000B   ``TRACE``          RW      0           bit 0 arm (write 1; reads 1 while armed or in
                                                progress), bits 3:1 channel
0x000C   ``STATUS``         RO      -           bits 3:0 bus k not calibrated, bit 4 timestamp
                                                invalid, bits 6:5 windows held
0x0010   ``PILEUP``         RC      0           triggers inside 512 samples of the last
                                                accepted one
0x0011   ``BUSY``           RC      0           triggers refused for want of a window
0x0012   ``DROPPED_WORDS``  RC      0           frames dropped at the banks
0x0013   ``DROPPED_EVENTS`` RC      0           events dropped whole for want of FIFO space
0x0014   ``EVENTS``         RC      0           events written to the event FIFO
0x0015   ``MISSING_WORDS``  RC      0           words missing from a bus at the frame aligner,
                                                or dropped at a full crossing FIFO
0x0016   ``LANE_CYCLES``    RC      0           the longest pass since the last clear, in core
                                                cycles from its first bank address to its
                                                result record
0x0100   coefficients       RW      -           the 256 words of the coefficient SRAM
-0x01FF
=======  =================  ======  ==========  ===============================================

``GATES`` resets to ``BASE`` 32, ``FLAT`` 320, ``G`` 5.

Counters (RC) are 16 bits, stop at 65535, and are cleared by any write and
by the event-pipeline reset.


Coefficient SRAM
----------------

Set ``s`` (0 or 1) starts at SRAM word ``128 s``:

==================  ===========================================================
word in the set     content
==================  ===========================================================
``8 c + k``         bits 15:0 ``P[c][(c+k) mod 8]``, bits 31:16 ``D[c][(c+k) mod 8]``
``64 + 2 c``        bits 8:0 ``M`` of channel ``c``, bits 31:16 ``K``
``65 + 2 c``        bits 9:0 ``T0`` of channel ``c``, bits 31:16 ``KB``
==================  ===========================================================

The rows are stored in MAC order, so the ``k``-th word of row ``c`` is the
coefficient for MAC ``k``.
