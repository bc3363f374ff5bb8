.. ===========================================================================
.. interface.rst  Ports, registers and their rules
.. ===========================================================================

Lismoren-L1P interface
======================

(Seed text; to be completed as a datasheet section.)

Registers
---------

All registers are 32 bits wide at word addresses. A write to a read-only or
unmapped address, or a read of an unmapped address, completes with
``apb_pslverr`` high, read data 0 and no effect.

=======  =================  ======  ======  ======================================
offset   name               access  reset   fields
=======  =================  ======  ======  ======================================
0x000    ID                 RO      —       0x4C315031
0x004    STATUS             RO      0       [0] table_valid, [1] frame_bad,
                                            [2] map_overflow, [3] busy,
                                            [4] unsupported, [10:8] captured
                                            L1-Basic mode, [11] mode captured
0x008    IRQ_STATUS         W1C     0       [0] table valid rose, [1] frame
                                            marked bad, [2] map overflow
0x00C    IRQ_ENABLE         RW      0       [2:0] enables of IRQ_STATUS
0x010    ERROR_CAUSE        RO      0       cause of the current frame's
                                            failure, cleared at frame start:
                                            [0] uncorrectable codeword,
                                            [1] CRC, [2] size out of range,
                                            [3] preamble flag, [4] hard-bit
                                            count, [5] no bootstrap mode,
                                            [6] unsupported field
0x014    FRAME_COUNT        RO      0       frames started
0x018    GOOD_FRAMES        RO      0       frames whose table became valid
0x01C    CW_COUNT           RO      0       codewords decoded
0x020    CW_CORRECTED       RO      0       codewords with corrected bits
0x024    CW_UNCORRECTABLE   RO      0       uncorrectable codewords
0x028    CRC_ERRORS         RO      0       CRC failures
0x02C    BIT_CORRECTIONS    RO      0       bits corrected
0x040    PLP_SELECT0        RW      0       [6] enable, [5:0] plp_id
0x044    PLP_SELECT1        RW      0       as PLP_SELECT0
0x048    PLP_SELECT2        RW      0       as PLP_SELECT0
0x04C    PLP_SELECT3        RW      0       as PLP_SELECT0
0x080    L1B_FIELDS0 to 5   RO      0       L1-Basic field bits, bit 32w + i
         (0x080 to 0x094)                   in word w at [31 - i]; word 5
                                            holds bits 160 to 167 in [31:24]
0x400    MAP (to 0x7FC)     RO      —       word i of the PLP map at
                                            0x400 + 4i
=======  =================  ======  ======  ======================================

Counters are 32 bits and wrap. ``apb_irq`` is high while
(IRQ_STATUS & IRQ_ENABLE) is not 0.

Requests that meet
------------------

=========================================  ====================================
case                                       outcome
=========================================  ====================================
MAP read and extractor slot load           the extractor goes first, the read
                                           completes a cycle later
MAP read of a word the parser writes in    returns the written word
the same or the previous cycle
IRQ_STATUS write-one-to-clear in the       the new event wins, the bit stays 1
cycle of a new event
PLP_SELECT write during a parse            takes effect at the next frame's
                                           L1-Detail parse
counter read in the cycle it counts        returns the value before the count
=========================================  ====================================
