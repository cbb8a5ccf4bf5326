diff --git a/doc/interface.rst b/doc/interface.rst
index 2c69f89..ac361aa 100644
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -6,8 +6,8 @@ forwarded clock, and delivers one stream of 8-bit soft symbols with a valid
 strobe on a forwarded output clock. A 25 MHz SPI slave reaches 16-bit
 registers that set frequencies, loop gains, delays and weights and report
 loop, search and memory test status. This manual gives what is seen at the
-ports and in the registers. The algorithms, pipelines and margins behind them
-are in the Lanternfish-CSC specification.
+ports and in the registers of revision 2 (VERSION 0x0202). The algorithms,
+pipelines and margins behind them are in the Lanternfish-CSC specification.
 
 Ports
 -----
@@ -204,8 +204,8 @@ Global registers
    * - 0x01
      - VERSION
      - RO
-     - 0x0102
-     - 15:8 revision (1). 3:0 LAGS, the number of parallel correlator lags.
+     - 0x0202
+     - 15:8 revision (2). 3:0 LAGS, the number of parallel correlator lags.
    * - 0x02
      - REF_LANE
      - RW
@@ -222,13 +222,14 @@ Global registers
      - ALERT
      - RW1C
      - 0x0000
-     - 3:0 FIFO_OVF, lane FIFO overflow. 4 MBIST_FAIL. Sticky; write 1 to
-       clear.
+     - 3:0 FIFO_OVF, lane FIFO overflow. 4 MBIST_FAIL. 5 LOCK_LOST,
+       STATUS.LOCK fell from 1 to 0. Sticky; write 1 to clear.
    * - 0x05
      - ALERT_MASK
      - RW
      - 0x001F
-     - 4:0 enables the matching ALERT bit onto ``status_alert``.
+     - 5:0 enables the matching ALERT bit onto ``status_alert``. LOCK_LOST
+       is masked after reset.
    * - 0x06
      - MBIST_CTRL
      - RW
@@ -429,6 +430,37 @@ does not move the lane, and the lane's term is left out of the other lanes'
 reference until the search ends. STATUS.ALIGNED of the reference lane is
 always set while it is qualified.
 
+Lock and alerts
+---------------
+
+STATUS.LOCK is judged against LOCK_THRESH at the end of each block of 64
+combined symbols, counted from the first combined symbol after ``rst_n``, and
+holds between block ends.
+
+ALERT.LOCK_LOST is set one ``clk`` cycle after LOCK falls from 1 to 0, and
+``status_alert`` follows one cycle later if ALERT_MASK bit 5 is set. Every
+fall counts, whatever its cause: a weaker or noisier sum, a lane leaving the
+sum, or LOCK_THRESH written above the mean. The sum is not rescaled when a
+lane leaves it, so the block mean drops by about that lane's share. Like the
+other ALERT bits, LOCK_LOST stays set until 1 is written to it. It shows that
+LOCK has fallen at least once since it was last cleared, not how often.
+
+While no lane is qualified, while MBIST owns the SRAMs, or while the reference
+lane delivers no symbols (its clock stopped, for example), no combined symbol
+is made and no block ends, so LOCK keeps its value and LOCK_LOST is not set.
+A symbol already being combined when this begins still completes and can end
+a block, unless MBIST takes the SRAMs before its sum is formed. The unfinished
+block is kept and completed by the first symbols after the gap. The carrier
+loop's phase and frequency stand still meanwhile, so after a long gap, such as
+an MBIST run, that block can clear LOCK and set LOCK_LOST.
+
+``rst_n`` clears ALERT, LOCK, the lock detector and the register file's copy
+of LOCK, so the fall of LOCK at ``rst_n`` is not recorded, and it returns
+ALERT_MASK to 0x001F with LOCK_LOST masked. LOCK_LOST can then be set only
+after a block has set LOCK, at least 64 combined symbols after the first lane
+qualifies. Apart from ``rst_n``, only a write of 1 clears the bit. Lane
+resets, MBIST and searches never touch it.
+
 Requests that meet
 ------------------
 
@@ -465,6 +497,19 @@ Requests that meet
    * - Lane reset of another lane in mid-traffic
      - That lane leaves the sum at the next combined symbol. The other lanes,
        the output and the search continue.
+   * - Lane reset of any lane in mid-traffic, with LOCK at 1
+     - The sum loses that lane's term. LOCK falls, and LOCK_LOST is set, only
+       if the mean of a later block drops below LOCK_THRESH. With no lane left
+       qualified, LOCK stays 1.
+   * - MBIST_CTRL.EN = 1, or every lane losing qualification, with LOCK at 1
+     - No block ends after the symbol already being combined, so LOCK stays 1.
+       LOCK and LOCK_LOST change no earlier than the first block end after
+       the lanes requalify.
+   * - Write of 1 to an ALERT bit in the cycle in which its event sets it
+     - The set wins and the bit stays 1, so no event is lost. For LOCK_LOST
+       that cycle is the one after LOCK falls.
+   * - LOCK falls while ALERT.LOCK_LOST is already set
+     - The bit stays 1. The new fall leaves no separate record.
    * - SPI frame cut by ``spi_cs_n`` before its access bit
      - No access. The next frame starts afresh.
    * - ``rst_n`` released inside an SPI frame
@@ -473,7 +518,9 @@ Requests that meet
    * - SPI access in the first frame after ``rst_n`` or after a lane reset
      - Performed normally, provided ``spi_cs_n`` has been high for at least
        60 ns after ``rst_n`` rose. Registers read their reset values until
-       written.
+       written, and ALERT.LOCK_LOST reads 0 after ``rst_n``. The end of a
+       lane reset neither sets nor clears LOCK_LOST, so an ALERT access in its
+       first cycle acts as in any other.
    * - ``spi_cs_n`` raised half an SPI period after the last bit of a write
      - The write is performed.
    * - START written while a search is busy
@@ -484,3 +531,14 @@ Requests that meet
        SRAM
      - The write goes first and the read waits. Every lag still gets its
        own symbol, so the search result does not change.
+
+Revision 1
+----------
+
+Revision 1 (VERSION 0x0102) has no LOCK_LOST. Its ALERT bit 5 and ALERT_MASK
+bit 5 are reserved: they read 0 and ignore writes, and a fall of LOCK is seen
+only on ``status_lock`` or by reading STATUS. Everything else in this manual
+holds for both revisions, and VERSION bits 15:8 tell them apart. Note that
+software written for revision 1 which sets reserved bits of ALERT_MASK (by
+writing 0xFFFF, for example) enables LOCK_LOST onto ``status_alert`` on
+revision 2.
diff --git a/doc/spec.rst b/doc/spec.rst
index 946ae73..3b40297 100644
--- a/doc/spec.rst
+++ b/doc/spec.rst
@@ -11,7 +11,8 @@ in IHP SG13G2 with a 100 MHz core clock, about 75,000 cells and eight
 RM_IHPSG13_1P_1024x32_c2_bm_bist SRAMs, inside a ring of 74 pads. What is seen
 at the ports and registers is given in the Lanternfish-CSC interface manual;
 this document gives the units, their arithmetic, clocks, resets, floorplan and
-budgets.
+budgets. It describes revision 2, which adds the LOCK_LOST alert to
+revision 1.
 
 Data path
 ---------
@@ -508,7 +509,11 @@ The coefficient registers reset to (2^14, 0), and the table holds
 round(16384 sin((n + 0.5) pi / 512)) for n = 0 to 255, the sine at the centre
 of each step. Re u leaves as the soft symbol, and the lock detector sums
 |Re u| - |Im u| over blocks of 64 symbols and, at the end of each block, sets
-LOCK while the block mean is at least LOCK_THRESH (unsigned).
+LOCK while the block mean is at least LOCK_THRESH (unsigned). The count and
+the partial sum advance only with combined symbols, so LOCK holds, and a
+block stays open, while none arrive. The register file compares LOCK with its
+own copy from the previous cycle and sets ALERT.LOCK_LOST on a fall from 1 to
+0, so the bit is set one cycle after LOCK falls.
 
 Output port
 -----------
@@ -540,6 +545,12 @@ while the core needs at most 20 cycles (200 ns). MISO is launched on the rising
 edge after the master's sampling edge, because a falling-edge launch through a
 10 pF pad does not meet the 40% output budget.
 
+ALERT bits are set by one-cycle events: the FIFO overflow toggles, the rise of
+the MBIST fail flag and the fall of LOCK. A set in the same cycle as a write of
+1 to the same bit wins, so that no event is lost. ``status_alert`` is the
+registered OR of the ALERT bits that ALERT_MASK enables, one cycle behind
+both registers.
+
 MBIST
 -----
 
@@ -714,7 +725,10 @@ the reset. What each reset does alone:
      - Every register takes its reset value, every lane is in reset-free
        state with default settings, MBIST is idle, the SPI hold is set, and
        ``out_valid`` is low. Lanes start as soon as their clocks run; the
-       first output follows once a lane qualifies (D + 32 symbols).
+       first output follows once a lane qualifies (D + 32 symbols). ALERT,
+       LOCK, the lock detector and the register file's copy of LOCK are
+       cleared, so the reset itself sets no LOCK_LOST, and ALERT_MASK returns
+       to 0x001F with LOCK_LOST masked.
    * - LANE_CTRL.SOFT_RESET of lane g
      - Resets lane g's port and FIFO (through a synchronizer into the lane
        clock domain), its demodulator and its buffer write side. The lane
@@ -722,13 +736,17 @@ the reset. What each reset does alone:
        Its DELAY, WEIGHT and other registers keep their values, and its TRIM
        is kept. The buffer's read side, the MBIST collar, the other lanes,
        the correlator and the output run on. When the bit is cleared, the
-       write index is loaded from the effective reference lane.
+       write index is loaded from the effective reference lane. LOCK and
+       ALERT are not reset, and LOCK falls only if a later block mean drops
+       below LOCK_THRESH.
    * - ``spi_cs_n`` high
      - Resets the SPI bit counter and shift registers only. A frame cut
        before its access bit makes no access.
    * - MBIST ownership
      - Not a reset, but the lanes stop writing and lose qualification, and
-       requalify once the SRAMs are handed back.
+       requalify once the SRAMs are handed back. Once the symbol already being
+       combined has passed, no block of the lock detector ends, so LOCK holds
+       and LOCK_LOST is not set.
 
 No port accepts a transfer while the logic behind it is in reset: bytes on a
 lane in reset are ignored, SPI frames are ignored while ``rst_n`` is low and
@@ -975,7 +993,17 @@ samples in different core cycles. Its runs:
        TRIM 3, peak lag 3 and the lane's phase. In the same search lane 2 is
        15 symbols early, and the dwell of its lag -15 reads buffer indices
        of about 189 to 204 with its second read: TRIM -15, peak lag -15 and
-       the lane's phase
+       the lane's phase. Then REF_LANE is moved to lane 1 and back at five
+       points a fifth of a symbol apart: one alignment over all moves,
+       spacing within the Combiner's bounds, a latency step of less than
+       half a symbol and none after each return
+   * - two lanes and lock alert
+     - two lanes in the sum. ALERT.LOCK_LOST cleared while LOCK is 1, then
+       LOCK_THRESH raised above the block mean: LOCK falls and ALERT reads
+       0x0020, ``status_alert`` stays low with ALERT_MASK at 0x001F and rises
+       with 0x003F, the bit stays set when LOCK returns, and a write of
+       0x0020 clears it. No LOCK_LOST is set in the sustained run, through
+       MBIST, or by ``rst_n``, and every run reads VERSION 0x0202
    * - lane input
      - I/Q slip, FIFO extremes. Then lane 1 alone in the sum, with six stops
        of its clock, each of 50 periods (one symbol) and ten edges apart,
@@ -986,17 +1014,23 @@ samples in different core cycles. Its runs:
        lane under a carrier offset: output level, LOCK against LOCK_THRESH
        and the frequency term's step. Then bytes of 32 in symbols of 1,365
        samples, which saturate Z and Q to 32,767 at the first dump, must give
-       every lane SUB_ADJ 2,047 (KI = 4)
+       every lane SUB_ADJ 2,047 (KI = 4). With symbols exactly 50 cycles
+       apart, a write of 1 to clear ALERT.LOCK_LOST lands in the cycle that
+       sets it (the bit stays set) and one cycle later (the bit clears)
    * - test mode
      - buffers filled with data that repeat every 2,048 symbols, then 60
        symbols of capture with random lane bytes: every stored symbol read
        after ``test_mode`` falls is whole, and MBIST passes. Shift in bursts
        with random lane bytes, left through ``rst_n``: reset values, MBIST
-       passes, and the lanes start as after a clean reset
+       passes, and the lanes start as after a clean reset. Then 5,100
+       staggered shift edges observed at the pins: at RTL and on the
+       synthesized netlist every demodulator's SUB_ADJ counts exactly 50, and
+       on a netlist with chains every change of a chain's scan-out follows
+       an edge of its own group
    * - loop latency
      - the RTL's assertions of the 6-cycle timing loop and 10-cycle carrier
        loop are live in every run
-   * - stagger (RTL only)
+   * - stagger (RTL only, extra bench)
      - 2,000 edges of shift with every lane byte 1 only before the edge of
        its port's group: every demodulator counts 9 or 10 symbols in SUB_ADJ,
        two steps each. A group that takes another group's edge, or more than
