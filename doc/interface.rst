Lanternfish-CSC interface
=========================

Lanternfish-CSC takes four lanes of complex 8-bit samples, each on its own
forwarded clock, and delivers one stream of 8-bit soft symbols with a valid
strobe on a forwarded output clock. A 25 MHz SPI slave reaches 16-bit
registers that set frequencies, loop gains, delays and weights and report
loop, search and memory test status. This manual gives what is seen at the
ports and in the registers of revision 2 (VERSION 0x0202). The algorithms,
pipelines and margins behind them are in the Lanternfish-CSC specification.

Ports
-----

Every signal port sits on one pad of the ring. Inputs are sg13g2_IOPadIn and
outputs sg13g2_IOPadOut16mA.

.. list-table::
   :header-rows: 1
   :widths: 22 8 70

   * - Port
     - Dir
     - Function
   * - ``clk``
     - in
     - Core clock, 100 MHz. Every core register, the SRAMs and MBIST run on it.
   * - ``rst_n``
     - in
     - Chip reset, active low. Asserts asynchronously everywhere; released
       through a synchronizer in each clock domain.
   * - ``test_mode``
     - in
     - Low in the functional and MBIST modes. High in scan capture and shift.
   * - ``scan_en``
     - in
     - With ``test_mode`` high, selects shift (high) or capture (low).
   * - ``lane<g>_clk`` (g = 0 to 3)
     - in
     - Forwarded digitizer clock of lane g, 100 MHz, asynchronous to ``clk``.
   * - ``lane<g>_data[7:0]``
     - in
     - Lane g samples, two's complement, I then Q on successive rising edges
       of ``lane<g>_clk``. In shift mode, bits 0 and 1 are the scan inputs of
       chains 2g and 2g+1.
   * - ``spi_sclk``
     - in
     - SPI clock, 25 MHz at most, low while idle (mode 0).
   * - ``spi_cs_n``
     - in
     - SPI chip select, active low. A frame runs from its falling to its
       rising edge.
   * - ``spi_mosi``
     - in
     - SPI data in, sampled on the rising edge of ``spi_sclk``.
   * - ``spi_miso``
     - out
     - SPI data out, changed on the rising edge of ``spi_sclk``. Low outside
       the data bits of a read.
   * - ``out_clk``
     - out
     - Forwarded output clock: ``clk`` inverted and delayed by a fixed chain
       of delay cells. Capture ``out_data`` and ``out_valid`` on its rising
       edge.
   * - ``out_data[7:0]``
     - out
     - Soft symbol, two's complement. Holds the last symbol while
       ``out_valid`` is low. In shift mode, bit i is the scan output of
       chain i.
   * - ``out_valid``
     - out
     - High for exactly one ``clk`` cycle per soft symbol.
   * - ``status_lock``
     - out
     - Carrier loop locked (STATUS.LOCK).
   * - ``status_alert``
     - out
     - OR of the unmasked bits of ALERT.

Timing at the ports
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Ports
     - Reference
     - Requirement
   * - ``lane<g>_data``
     - rising ``lane<g>_clk`` at its pin
     - valid from 4.5 ns after one edge to 1.0 ns after the next (input delay
       1.0 ns min, 4.5 ns max)
   * - ``out_data``, ``out_valid``
     - rising ``out_clk`` at its pin
     - output delay 4.0 ns max, 0.0 ns min, into 10 pF
   * - ``spi_mosi``, ``spi_cs_n``
     - rising ``spi_sclk``
     - input delay up to 40% of the ``spi_sclk`` period
   * - ``spi_miso``
     - rising ``spi_sclk``
     - output delay up to 40% of the ``spi_sclk`` period, into 10 pF
   * - ``status_lock``, ``status_alert``, ``test_mode``, ``scan_en``, ``rst_n``
     - ``clk``
     - 20% of the period, counted from the mean clock arrival at the
       registers, 10 pF on outputs

Scan
~~~~

There are eight scan chains, two per chain group. Chain 2g+c shifts in on
``lane<g>_data[c]`` and out on ``out_data[2g+c]``. While ``test_mode`` and
``scan_en`` are high, chain group g shifts on every fourth rising edge of
``clk``: group 0 on edges 1, 5, 9 and so on, group 1 on edges 2, 6, 10, group 2
on 3, 7, 11 and group 3 on 4, 8, 12. With a 100 MHz ``clk`` each group shifts at
25 MHz, and the groups are staggered 10 ns apart. The chain lengths and the
test protocol are given in the integration notes.

Lane input
----------

A lane sends one byte per rising edge of ``lane<g>_clk``, I then Q, with no
frame pin. After the lane's reset ends (``rst_n`` or LANE_CTRL.SOFT_RESET), the
first byte taken is I. Writing 1 to LANE_CTRL.IQ_SLIP drops exactly one byte,
so that the pairing moves by one byte. Each pair goes into an eight-entry FIFO
that the core empties at one pair per two ``clk`` cycles. Because the lane
clock and ``clk`` are locked to the same station reference, the FIFO neither
fills nor empties in steady state. ``clk`` may be stopped while the lane
clocks run, and the FIFO then fills. If the FIFO is full when a pair arrives,
the pair is dropped and ALERT.FIFO_OVF(g) is set. Drops are recorded while
``clk`` runs. While ``clk`` is stopped, the drops of a lane reach
ALERT.FIFO_OVF only as their count modulo 2. The write side sees the
core's reads two lane clock edges late, so a lane clock that stops on a full
FIFO and later resumes, or is handed to ``clk`` in test mode, can drop the
pair completed on its first edge even though the FIFO has drained meanwhile.
While the lane is in reset, bytes are ignored.

Soft symbol output
------------------

``out_valid`` rises once per combined symbol, on the reference lane's symbol
strobe plus a fixed pipeline delay. At 2 Msym/s the mean spacing is 50 ``clk``
cycles. ``out_data`` is the real part of the carrier-corrected sum, shifted
right by OUT_SHIFT and saturated to -128..127. The carrier loop locks to either
of the two BPSK phases, so the symbol polarity is undefined until a frame
marker of the link resolves it.

No symbol is output while no lane is qualified (see Combiner below),
during ``rst_n`` and while MBIST owns the SRAMs.

SPI register port
-----------------

SPI is mode 0: ``spi_sclk`` idles low, the slave samples ``spi_mosi`` on the
rising edge, and ``spi_miso`` changes on the rising edge, one clock after the
master has sampled the previous bit. Every field is sent most significant bit
first.

.. list-table::
   :header-rows: 1

   * - Bits of the frame
     - Write
     - Read
   * - 1 to 8 (MOSI)
     - command: bit 7 = 0, bits 6:0 address
     - command: bit 7 = 1, bits 6:0 address
   * - 9 to 16
     - data bits 15:8 (MOSI)
     - turnaround; MISO low
   * - 17 to 24
     - data bits 7:0 (MOSI)
     - data bits 15:8 (MISO)
   * - 25 to 32
     - not used
     - data bits 7:0 (MISO)

A write takes effect after its 24th bit and a read samples the register after
its 8th bit. The access reaches the core within 20 ``clk`` cycles of that bit,
so a read returns the value that the register held at most 20 cycles after its
command byte. Bits beyond a frame's length are ignored. A frame that ends
before its 24th bit (write) or its 8th bit (read) makes no access. At 25 MHz
a write followed at once by a read of the same register returns the new value,
provided ``spi_cs_n`` stays high for at least one ``spi_sclk`` period between
frames.

Registers are 16 bits wide. Reserved bits read 0 and ignore writes. Writes to
read-only registers and to unused addresses are ignored, and unused addresses
read 0. No register changes on a read.

Global registers
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 8 16 8 12 56

   * - Addr
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ID
     - RO
     - 0x4C46
     - Device identifier.
   * - 0x01
     - VERSION
     - RO
     - 0x0202
     - 15:8 revision (2). 3:0 LAGS, the number of parallel correlator lags.
   * - 0x02
     - REF_LANE
     - RW
     - 0x0000
     - 1:0 configured reference lane.
   * - 0x03
     - STATUS
     - RO
     - 0x0000
     - 3:0 lane in reset. 7:4 lane qualified. 11:8 lane aligned. 12 LOCK.
       13 search busy. 14 MBIST owns the SRAMs. 15 output active (some lane
       qualified).
   * - 0x04
     - ALERT
     - RW1C
     - 0x0000
     - 3:0 FIFO_OVF, lane FIFO overflow. 4 MBIST_FAIL. 5 LOCK_LOST,
       STATUS.LOCK fell from 1 to 0. Sticky; write 1 to clear.
   * - 0x05
     - ALERT_MASK
     - RW
     - 0x001F
     - 5:0 enables the matching ALERT bit onto ``status_alert``. LOCK_LOST
       is masked after reset.
   * - 0x06
     - MBIST_CTRL
     - RW
     - 0x0000
     - 0 EN. Writing 1 hands the SRAMs to MBIST and runs March C-; writing 0
       hands them back.
   * - 0x07
     - MBIST_STATUS
     - RO
     - 0x0000
     - 0 BUSY. 1 DONE. 2 PASS. 3 FAIL. 7:4 failing lanes. DONE, PASS, FAIL
       and the failing lanes hold after EN falls, until EN is next written 1.
   * - 0x08
     - CORR_CTRL
     - RW
     - 0x0080
     - 0 START (write 1 starts a search; reads 0). 1 AUTO (start the next
       search when one ends). 7:4 DWELL_LOG2, dwell length 2^DWELL_LOG2
       symbols; values below 2 act as 2 and above 12 as 12. The field reads
       back as written.
   * - 0x09
     - CORR_THRESH
     - RW
     - 0x0000
     - Least peak magnitude, in units of 2^8, that moves a lane. A peak of
       0 never moves a lane.
   * - 0x0A
     - CORR_STATUS
     - RO
     - 0x0000
     - 0 busy. 15:8 number of completed searches, modulo 256.
   * - 0x0B
     - CAR_GAIN
     - RW
     - 0x1418
     - 4:0 KP, 12:8 KI (gain exponents, see the specification).
   * - 0x0C
     - OUT_SHIFT
     - RW
     - 0x0005
     - 3:0 right shift from the 20-bit corrected sum to ``out_data``.
   * - 0x0D
     - LOCK_THRESH
     - RW
     - 0x0100
     - Least mean of abs(real) minus abs(imaginary) that sets LOCK.
   * - 0x0E
     - CAR_FREQ
     - RO
     - 0x0000
     - Bits 31:16 of the carrier loop's frequency term.

Lane registers
~~~~~~~~~~~~~~

Lane g (0 to 3) has sixteen registers at 0x10 times (g + 1) plus the offset
below, so lane 0 starts at 0x10 and lane 3 at 0x40.

.. list-table::
   :header-rows: 1
   :widths: 8 16 8 12 56

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x0
     - LANE_CTRL
     - RW
     - 0x0000
     - 0 SOFT_RESET: holds the lane's port, FIFO, demodulator and buffer
       write side in reset. 1 IQ_SLIP: write 1 to drop one byte; reads 0.
   * - 0x1
     - SUB_FREQ_LO
     - RW
     - 0xE148
     - Nominal subcarrier NCO step, bits 15:0 (staged).
   * - 0x2
     - SUB_FREQ_HI
     - RW
     - 0x147A
     - Bits 31:16. A write applies the 32-bit value and clears the
       subcarrier loop's frequency term. The reset value is 4 MHz.
   * - 0x3
     - SYM_FREQ_LO
     - RW
     - 0x70A4
     - Nominal symbol NCO step, bits 15:0 (staged).
   * - 0x4
     - SYM_FREQ_HI
     - RW
     - 0x0A3D
     - Bits 31:16, applied as for SUB_FREQ_HI. The reset value is 2 Msym/s.
   * - 0x5
     - SUB_GAIN
     - RW
     - 0x040D
     - 4:0 KP, 12:8 KI of the subcarrier loop.
   * - 0x6
     - SYM_GAIN
     - RW
     - 0x050E
     - 4:0 KP, 12:8 KI of the symbol timing loop.
   * - 0x7
     - DUMP_SHIFT
     - RW
     - 0x0000
     - 3:0 right shift from the integrators to the 16-bit soft symbol.
   * - 0x8
     - DELAY
     - RW
     - 0x0400
     - 10:0 programmed delay in symbols. A write also clears TRIM.
   * - 0x9
     - WEIGHT
     - RW
     - 0x0040
     - 7:0 combining weight, in units of 1/256. 0 leaves the lane out of
       the sum.
   * - 0xA
     - TRIM
     - RO
     - 0x0000
     - Correlator trim in symbols, two's complement, sign-extended from 12
       bits.
   * - 0xB
     - PHASE
     - RO
     - 0x0000
     - Lane rotation angle from the last accepted search; 2^16 is one turn.
   * - 0xC
     - LANE_STATUS
     - RO
     - 0x0000
     - 0 in reset. 1 qualified. 2 aligned. 3 FIFO overflow (copy of ALERT).
       14:8 peak lag of the last search that searched the lane to its end,
       moved or not, two's complement. A search that the lane left or did not
       join leaves it unchanged.
   * - 0xD
     - SYM_ADJ
     - RO
     - 0x0000
     - Bits 31:16 of the symbol loop's frequency term.
   * - 0xE
     - SUB_ADJ
     - RO
     - 0x0000
     - Bits 31:16 of the subcarrier loop's frequency term.

A 32-bit NCO step is written low half first, then high half, and takes effect
on the high write. The step is the phase advance per complex sample, with
2^32 a full cycle at 50 MS/s, so step = round(2^32 f / 50 MHz).

Effective delay and trim
~~~~~~~~~~~~~~~~~~~~~~~~

The delay used for lane g is D(g) = DELAY(g) + TRIM(g), and the correlator keeps
D(g) within 33 to 2014 symbols. A write to DELAY sets TRIM to 0, so that
D(g) = min(max(DELAY, 33), 2014) until the next accepted search.

Combiner and qualification
--------------------------

A lane takes part in the sum and the search only while it is qualified: out
of reset, MBIST not owning the SRAMs, WEIGHT not 0, and at least D(g) + 32
symbols written since its last reset or since MBIST last released the SRAMs.

The effective reference lane times the combined symbols. The lane named by
REF_LANE takes the role after ``rst_n`` and whenever REF_LANE is written,
with any value, its own included, and holds it while it is out of reset.
When the reference lane is reset, the role passes to the lowest-numbered
qualified lane that is aligned or, if no qualified lane is aligned, to the
lowest-numbered qualified lane. That lane keeps the role while it stays
qualified. While no lane is qualified the role stays where it is. After its
own soft reset the configured lane takes the role back once a search has
aligned it, or when REF_LANE is written, because its reloaded write index can
lie a symbol off. A change of reference neither skips nor repeats a combined
symbol.

When a lane leaves reset, its write index is loaded from the effective
reference lane's, and its count of written symbols starts again from 0. While
the effective reference is itself in reset, the index is taken from the
lowest-numbered lane out of reset, and when every other lane is in reset it
starts at 0. While MBIST owns the SRAMs the count of written symbols is held
at 0.

Correlator search
-----------------

A search runs 64 / LAGS dwells of 2^DWELL_LOG2 combined symbols and covers
lags -32 to +31. The reference lane is never moved. Every other qualified lane
is correlated against the sum of the reference lane and of the lanes that were
aligned when the search started, leaving itself out. At the end of the search
each such lane whose peak magnitude is above 0 and at least CORR_THRESH times
2^8 takes
TRIM = min(max(D + lag, 33), 2014) - DELAY and a new rotation from the phase of
its peak, and becomes aligned. The rotation and trim of a lane change together,
between two combined symbols. A lane that is reset, or whose DELAY or WEIGHT is
written, loses its aligned flag. If this happens during a search, that search
does not move the lane, and the lane's term is left out of the other lanes'
reference until the search ends. A search lasts from the START write to the
cycle in which it applies its results. A write in that cycle acts as Requests
that meet gives. STATUS.ALIGNED of the reference lane is
always set while it is qualified.

Lock and alerts
---------------

STATUS.LOCK is judged against LOCK_THRESH at the end of each block of 64
combined symbols, counted from the first combined symbol after ``rst_n``, and
holds between block ends.

ALERT.LOCK_LOST is set one ``clk`` cycle after LOCK falls from 1 to 0, and
``status_alert`` follows one cycle later if ALERT_MASK bit 5 is set. Every
fall counts, whatever its cause: a weaker or noisier sum, a lane leaving the
sum, or LOCK_THRESH written above the mean. The sum is not rescaled when a
lane leaves it, so the block mean drops by about that lane's share. Like the
other ALERT bits, LOCK_LOST stays set until 1 is written to it. It shows that
LOCK has fallen at least once since it was last cleared, not how often.

While no lane is qualified, while MBIST owns the SRAMs, or while the reference
lane delivers no symbols (its clock stopped, for example), no combined symbol
is made and no block ends, so LOCK keeps its value and LOCK_LOST is not set.
A symbol already being combined when this begins still completes and can end
a block, unless MBIST takes the SRAMs before its sum is formed. The unfinished
block is kept and completed by the first symbols after the gap. The carrier
loop's phase and frequency stand still meanwhile, so after a long gap, such as
an MBIST run, that block can clear LOCK and set LOCK_LOST.

``rst_n`` clears ALERT, LOCK, the lock detector and the register file's copy
of LOCK, so the fall of LOCK at ``rst_n`` is not recorded, and it returns
ALERT_MASK to 0x001F with LOCK_LOST masked. LOCK_LOST can then be set only
after a block has set LOCK, at least 64 combined symbols after the first lane
qualifies. Apart from ``rst_n``, only a write of 1 clears the bit. Lane
resets, MBIST and searches never touch it.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - SPI write of SUB_FREQ_HI or SYM_FREQ_HI in the cycle of a loop update
     - The write wins: the nominal step is loaded and the frequency term
       cleared; that loop update is discarded. Later updates act as usual.
   * - SPI write of CAR_GAIN in the cycles of a carrier loop update
     - That update can take KI from before the write and KP from after it.
       Later updates use the new gains.
   * - SPI write of DELAY in the cycle in which a search applies a trim
     - The write wins: TRIM becomes 0 and the lane is not aligned.
   * - SPI write of WEIGHT in the cycle in which a search applies a rotation
     - Both take effect: the new rotation is applied with the new weight.
   * - SPI write of MBIST_CTRL.EN = 1 while lanes run
     - Each buffer finishes its current access, idles one cycle, hands its
       SRAMs to MBIST and idles one more. Symbols written meanwhile are
       dropped. Output stops until lanes requalify after EN returns to 0.
   * - SPI write of MBIST_CTRL.EN = 0 during a March run
     - The run stops, DONE stays 0, and the SRAMs are handed back with the
       same idle cycles.
   * - Lane reset (SOFT_RESET) of the effective reference lane
     - From the next combined symbol the reference is the lowest-numbered
       qualified lane, aligned where one is, and output continues from the
       remaining qualified lanes with no gap, skip or repeat. With no lane
       qualified there is no output, and the role stays on the reset lane.
   * - REF_LANE written with its own value after that lane's reset
     - The lane takes the reference role back at once, aligned or not.
   * - REF_LANE written while the named lane is in reset
     - The lane takes the role once a search has aligned it after its
       release, as after its own reset.
   * - Lane reset of another lane in mid-traffic
     - That lane leaves the sum at the next combined symbol. The other lanes,
       the output and the search continue.
   * - Lane reset of any lane in mid-traffic, with LOCK at 1
     - The sum loses that lane's term. LOCK falls, and LOCK_LOST is set, only
       if the mean of a later block drops below LOCK_THRESH. With no lane left
       qualified, LOCK stays 1.
   * - MBIST_CTRL.EN = 1, or every lane losing qualification, with LOCK at 1
     - No block ends after the symbol already being combined, so LOCK stays 1.
       LOCK and LOCK_LOST change no earlier than the first block end after
       the lanes requalify.
   * - Write of 1 to an ALERT bit in the cycle in which its event sets it
     - The set wins and the bit stays 1, so no event is lost. For LOCK_LOST
       that cycle is the one after LOCK falls.
   * - LOCK falls while ALERT.LOCK_LOST is already set
     - The bit stays 1. The new fall leaves no separate record.
   * - SPI frame cut by ``spi_cs_n`` before its access bit
     - No access. The next frame starts afresh.
   * - ``rst_n`` released inside an SPI frame
     - The rest of that frame is ignored. The SPI logic is released only
       when ``spi_cs_n`` has been seen high after ``rst_n`` rose.
   * - SPI access in the first frame after ``rst_n`` or after a lane reset
     - Performed normally, provided ``spi_cs_n`` has been high for at least
       60 ns after ``rst_n`` rose. Registers read their reset values until
       written, and ALERT.LOCK_LOST reads 0 after ``rst_n``. The end of a
       lane reset neither sets nor clears LOCK_LOST, so an ALERT access in its
       first cycle acts as in any other.
   * - ``spi_cs_n`` raised half an SPI period after the last bit of a write
     - The write is performed.
   * - START written while a search is busy
     - Ignored.
   * - START written while no lane but the reference is qualified
     - The search runs and moves nothing.
   * - A lane's symbol write in the cycle of a correlator read of the same
       SRAM
     - The write goes first and the read waits. Every lag still gets its
       own symbol, so the search result does not change.

Revision 1
----------

Revision 1 (VERSION 0x0102) has no LOCK_LOST. Its ALERT bit 5 and ALERT_MASK
bit 5 are reserved: they read 0 and ignore writes, and a fall of LOCK is seen
only on ``status_lock`` or by reading STATUS. Everything else in this manual
holds for both revisions, and VERSION bits 15:8 tell them apart. Note that
software written for revision 1 which sets reserved bits of ALERT_MASK (by
writing 0xFFFF, for example) enables LOCK_LOST onto ``status_alert`` on
revision 2.
