Lanternfish-CSC specification
=============================

Lanternfish-CSC combines the complex soft symbols of four antennas of a
deep-space ground array. Each lane demodulates its own square-wave subcarrier
and symbols, leaves the carrier phase open and stores complex soft symbols in a
2,048-symbol deskew buffer. A correlator aligns every lane to the combined sum
in delay and phase, the lanes are rotated, weighted and summed, and one carrier
loop on the sum produces 8-bit soft symbols at up to 2 Msym/s. The chip is built
in IHP SG13G2 with a 100 MHz core clock, about 75,000 cells and eight
RM_IHPSG13_1P_1024x32_c2_bm_bist SRAMs, inside a ring of 74 pads. What is seen
at the ports and registers is given in the Lanternfish-CSC interface manual;
this document gives the units, their arithmetic, clocks, resets, floorplan and
budgets. It describes revision 2, which adds the LOCK_LOST alert to
revision 1.

Data path
---------

.. list-table::
   :header-rows: 1
   :widths: 30 22 8 40

   * - Stage
     - Unit
     - Copies
     - Rate and latency
   * - Input capture, I/Q pairing, FIFO of 8 words of 16 bits
     - ``lf_lane_port``
     - 4
     - one byte per lane clock, one complex sample per two core cycles
   * - Subcarrier Costas loop, transition-tracking symbol loop, integrate and
       dump
     - ``lf_demod``
     - 4
     - timing loop from dump to symbol NCO update at most 6 cycles
   * - Deskew buffer controller, two SRAM wrappers, MBIST collar
     - ``lf_deskew``, ``lf_sram_1024x32``
     - 4
     - 2,048 symbols of 32 bits (I 16, Q 16)
   * - Correlator with LAGS parallel lag units, shared CORDIC
     - ``lf_correlator``, ``lf_corr_lag``, ``lf_cordic``
     - 1, LAGS, 1
     - lags -32 to +31 in 64/LAGS dwells
   * - Lane rotation, weighting and sum
     - ``lf_combiner``
     - 1
     - one combined symbol per reference lane symbol
   * - Carrier loop on the sum
     - ``lf_carrier_loop``
     - 1
     - combined symbol to phase applied in at most 10 cycles
   * - Soft symbol output, forwarded clock, scan-out selection
     - ``lf_out_port``
     - 1
     - one 8-bit symbol and a valid per combined symbol
   * - SPI slave and register file
     - ``lf_spi_slave``, ``lf_regfile``
     - 1
     - SPI up to 25 MHz
   * - MBIST sequencer (March C-)
     - ``lf_mbist``
     - 1
     - 100 MHz
   * - Clock gates, test clock muxes, stagger counter, reset synchronizers
     - ``lf_clock_reset``
     - 1
     -

The symbol rate is at most 2 Msym/s, so each unit has at least 50 core cycles
per symbol. The timing loop can shorten a symbol by one sample, so every
per-symbol schedule fits in 48 cycles. Multipliers are shared in time wherever
no loop latency forbids it, and have two pipeline stages (operands registered,
product registered).

LAGS is a parameter of ``lf_pkg`` (planned 4, accepted 2 to 8, and 64 must be a
multiple of it). It is set to 2, the smallest accepted count, which gives
about 75,000 cells (see Size below).

Number formats
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Quantity
     - Format
   * - Lane sample I, Q
     - 8-bit two's complement
   * - Lane soft symbol I, Q (buffer word bits 31:16 and 15:0)
     - 16-bit two's complement
   * - Rotation coefficient c(g), real and imaginary
     - 16-bit two's complement, 2^14 = 1.0
   * - Rotated lane term y(g) and combined sum s, real and imaginary
     - 20-bit two's complement
   * - NCO phase and step
     - 32 bits, 2^32 = one cycle
   * - Loop gain term scaled(e, G), G = 0 to 31
     - floor(e x 2^G / 2^8), saturated to 32-bit two's complement

Saturation is to the format's most negative and most positive values. Right
shifts of signed values are arithmetic (rounding toward minus infinity).

Lane port
---------

The input capture register takes ``lane<g>_data`` on each rising edge of the
lane clock and stands at the pads. A byte-phase bit pairs the bytes: the first
byte after the lane's reset ends is I, the next Q, and a pair is written into
an asynchronous FIFO of eight 16-bit words with Gray-coded pointers, each
synchronized by two flip-flops. IQ_SLIP reaches the lane clock domain as a
toggle through a synchronizer and holds the byte phase for one byte. The core
side reads one word whenever the FIFO is not empty and passes it to the
demodulator as one sample with a one-cycle valid. A full FIFO drops the
arriving pair and raises an overflow flag, which reaches the core through a
synchronizer as a toggle and sets ALERT.FIFO_OVF.

Demodulator
-----------

Per complex sample x (one per two core cycles) the demodulator advances two
NCOs, forms square-wave references from the subcarrier NCO and adds x times
the references into three complex integrators.

.. list-table::
   :header-rows: 1

   * - Item
     - Definition
   * - Subcarrier NCO
     - P_sc advances by SUB_FREQ + F_sc per sample, where F_sc is the
       subcarrier loop's frequency term.
   * - In-phase reference r_i
     - +1 while P_sc bit 31 is 0, else -1 (a sine-phase square wave).
   * - Quadrature reference r_q
     - +1 while P_sc bits 31 and 30 are equal, else -1 (a cosine-phase
       square wave).
   * - Symbol NCO
     - P_sy advances by SYM_FREQ + F_sy per sample. A carry out of bit 31
       marks a symbol boundary (dump); bit 31 rising marks mid-symbol.
   * - NCO reset
     - P_sc, P_sy, F_sc and F_sy are 0 when the lane's reset ends.
   * - Integrator A (complex, 24 bits)
     - sums x r_i over a symbol, cleared at each dump
   * - Integrator B (complex, 24 bits)
     - sums x r_q over a symbol, cleared at each dump
   * - Integrator T (complex, 24 bits)
     - sums x r_i from mid-symbol to mid-symbol, so it straddles a boundary,
       cleared at each mid-symbol
   * - Soft symbol Z(k)
     - A saturated to 16 bits after a right shift by DUMP_SHIFT
   * - Quadrature arm Q(k)
     - B, shifted and saturated as Z
   * - Transition W(k)
     - T at the mid-symbol inside symbol k, shifted and saturated as Z

The sample that carries the NCO across a boundary belongs to the new symbol:
the integrators are dumped and cleared before it is added. Mid-symbol is
handled the same way for T. Each sample, its two reference signs and the NCO
carry and mid-symbol flags are registered once before they are integrated, so
the dump cycle falls one cycle after the sample's NCO step. The integrators
wrap at 24 bits; at 50 samples per symbol and 8-bit samples they cannot
overflow. A boundary comes only from the carry of a sample step: a negative
phase correction that wraps the NCO shortens one symbol and marks no boundary
of its own.

Loops
~~~~~

At each dump the timing detector and then the subcarrier detector run on the
demodulator's one 16 x 16 multiplier.

.. list-table::
   :header-rows: 1

   * - Loop
     - Error
     - Update
   * - Symbol timing (transition tracking)
     - e_t = Re(W(k) conj(V)), V = (Z(k-1) - Z(k)) >>> 1, using two products
     - P_sy += -scaled(e_t, SYM_GAIN.KP) once; F_sy += -scaled(e_t, SYM_GAIN.KI)
   * - Subcarrier (Costas)
     - e_s = Re(Z(k) conj(Q(k))), using two products
     - P_sc += scaled(e_s, SUB_GAIN.KP) once; F_sc += scaled(e_s, SUB_GAIN.KI)

A positive e_t means that the local boundary is early (the integrate window
leads the symbols). A positive e_s means that the local subcarrier lags. The
frequency terms F saturate at 32 bits. The phase update is added to the NCO in
the same cycle as that cycle's sample step, if there is one. The step
SUB_FREQ + F_sc (and SYM_FREQ + F_sy) is registered, so a new F acts from the
next cycle. A write of the high half of a frequency register in the cycle of
a loop update loads the nominal step, clears F and discards that whole update,
phase and frequency.

Loop gains
~~~~~~~~~~

Each detector output is a product of two soft values, so the loop gain of the
two lane loops grows with the square of the soft-symbol amplitude and that of
the carrier loop with the amplitude. The reset gains suit soft symbols of
about 1,000 to 2,500 (a signal of 40 to 100 LSB per component at 25 samples
per symbol), where both lane loops settle within about 250 symbols and the
carrier loop within 128. For another level, each KP and KI is raised by about
2 log2(A0 / A) for the lane loops and log2(A0 / A) for the carrier loop,
where A is the soft-symbol amplitude and A0 the reset design point.
The reference model gives these settings for an input held at 32 LSB rms per
component:

.. list-table::
   :header-rows: 1

   * - Per-antenna Es/N0
     - SUB_GAIN
     - SYM_GAIN
     - CAR_GAIN
     - LOCK_THRESH
     - DWELL_LOG2
   * - 6 dB
     - 0x020F
     - 0x0111
     - 0x1418
     - 0x0100
     - 8
   * - -5 dB
     - 0x0010, then 0x000F after acquisition
     - 0x0011, then 0x0010
     - 0x1219
     - 0x0008
     - 10

At -5 dB per antenna a first search, which correlates each lane against the
reference lane alone, needs dwells of 1,024 symbols to find a lane reliably;
later searches, against the reference and the aligned lanes, gain the other
lanes' energy.

The timing loop pipeline, counted from the dump cycle (cycle 0, in which Z(k),
W(k) and V are registered):

.. list-table::
   :header-rows: 1

   * - Cycle
     - Step
   * - 1
     - operands Re W, Re V into the multiplier
   * - 2
     - operands Im W, Im V into the multiplier; first product registered
   * - 3
     - second product registered
   * - 4
     - e_t = sum of the products registered (add)
   * - 5
     - scaled terms registered (filter)
   * - 6
     - P_sy and F_sy updated (NCO)

So the timing loop takes 6 cycles from dump to NCO update. The Costas
operands follow in cycles 3 and 4, e_s is registered in cycle 6, the scaled
terms in cycle 7 and P_sc and F_sc are updated in cycle 8. A dump in cycle 2
or 3, which only a one-sample symbol can cause, cancels that Costas update. The demodulator asserts in simulation that
the symbol NCO is updated exactly 6 cycles after each dump. The soft symbol
(Z(k) as I and Q) is passed to the deskew buffer one cycle after the dump.

Deskew buffer
-------------

Symbol k of a lane is stored at index k mod 2048. Index bit 0 selects the SRAM
(``u_sram_0`` for even, ``u_sram_1`` for odd) and bits 10:1 give the word
address, so neighbouring symbols lie in different macros. The word is
{I, Q}. Per symbol and lane the buffer sees one write, one combiner read and
LAGS correlator reads.

The controller serves one access per cycle on each SRAM. A symbol from the
demodulator waits in a one-entry write buffer. Priority is combiner read,
then write, then correlator read. A read returns its word a fixed three cycles
after the cycle in which it is granted: the address is registered at the SRAM
inputs, the SRAM is clocked, and the output is registered at the pins.
Because D(g) is at least 33, no read asks for a symbol that is still in the
write buffer.

The write index counts symbols written. When the lane's reset ends, it is
loaded from the effective reference lane's write index. While the reference is
itself a lane in reset, which happens only while no lane is qualified, the
lowest-numbered lane out of reset gives the index instead, and the index
starts at 0 when every other lane is in reset. A second counter, saturating at
4095, counts symbols written since the lane's reset or since MBIST released
the SRAMs, and drives qualification.

Combiner
--------

The combiner runs on the write strobe of the effective reference lane, which
is chosen as the interface manual describes (Combiner and qualification), and
combines one index k per strobe. When the output starts, k is the index that
the reference has just written, and from then on k counts up by one per
strobe. For each qualified lane g it reads
x(g) = buffer g at (k - D(g)) mod 2048 and forms y(g) = (x(g) c(g)) >>> 14,
saturated to 20 bits, then s = sum of y(g), saturated to 20 bits. Lanes that
are not qualified contribute 0 and are flagged to the correlator. The
coefficient is c(g) = (rot(g) x WEIGHT(g)) >>> 8, where rot(g) = exp(-j phi(g))
in units of 2^-14 comes from the correlator. Every rot(g) resets to 2^14. The
searches never move the effective reference, and a lane keeps its rotation
when it becomes the reference, so that every lane stays in the phase frame of
the first reference. The combiner folds
the weight into c(g) with two products, ahead of the next combined symbol,
whenever rot(g) or WEIGHT(g) has changed. The complex products run on one
two-stage multiplier, four real products per lane, and s, every y(g), the
index k and the qualified mask reach the carrier loop and the correlator
together with a one-cycle valid. When no lane is qualified no sum is
produced.

The combiner's schedule has a fixed length: ``sum_valid`` follows the
reference strobe by 29 cycles, and ``out_valid`` by 33. The fold products
have reserved slots, used or not, so the latency never changes while a lane
stays qualified. The first symbol after a time with no lane qualified is the
one that qualified the first lane or the next one. It is timed and indexed by
the lane that holds the role once the first lane has qualified, never by a
lane that is handing the role over, and its ``out_valid`` can follow its
strobe by up to 36 cycles. One strobe may be queued while a symbol is being
combined.

The write indices of two lanes need not agree, because a lane reloads its
index when it leaves reset and a drift of its delay moves its symbols against
its index; only D(g) relates them. A change of reference therefore keeps k
counting from the last combined index n and takes only the strobe timing from
the new reference. Its first strobe to count is the one nearer to the old
reference's next strobe, judged by bit 31 of the new lane's symbol NCO phase
in the cycle of the old reference's last symbol wrap, which is three cycles
ahead of that symbol's buffer write strobe. A lane that writes in the same
cycle as the old reference has written the partner of n, and its next strobe
gives n + 1. If that strobe has passed when the change takes effect, as when
the old reference's reset keeps it from writing in that cycle, n + 1 is
combined at once. Otherwise:

- bit 31 low: the lane's next strobe falls in the second half of the old
  reference's symbol period and gives n + 1. If it has already passed when the
  change takes effect, n + 1 is combined at once.
- bit 31 high: the lane's next strobe falls in the first half, belongs with n
  and is passed over, and the one after it gives n + 1. If that one has
  already passed when the change takes effect, as when the old reference's
  reset keeps it from writing its next symbol, n + 1 is combined at once.

The output thus neither skips nor repeats a symbol, and no spacing exceeds one
and a half symbol periods. No spacing is shorter than half a symbol period less
two samples, one for the sample on which the new lane's strobe falls and one
for a step of its timing loop (21 cycles at 2 Msym/s). A change and the change
back leave the latency as it was, except when the two lanes' strobes lie half a
symbol period apart to within a sample, where the pair can move it by one
symbol. While no lane is qualified the count is dropped, and k starts again from the
reference's write index.

D(g) = min(max(DELAY(g) + TRIM(g), 33), 2014).

Correlator
----------

A search covers lags tau = -32 to +31 in 64 / LAGS dwells of 2^DWELL_LOG2
combined symbols; dwell d gives lag unit j the lag -32 + d LAGS + j. The set
of the search is the reference lane and the lanes aligned when it starts. A
lane that is reset, or whose DELAY or WEIGHT is written, leaves the set for
the rest of the search, so that it cannot return into the other lanes'
reference with another index or byte pairing. For every combined symbol and
every qualified lane g other than the reference, the correlation reference is

  r(g) = sum of y(m) over m in the set, m not g, and qualified,

reduced to 16 bits by r16 = saturate(r >>> 4). Each lag unit reads
x(g, k - D(g) - tau) from the buffer (taken at the start of the search for
D(g)) and accumulates C(g, tau) += x conj(r16) in 46-bit complex
accumulators, using one two-stage multiplier for the 16 real products of the
four lanes. The combiner's terms of symbol k are used with the buffer words
read for symbol k, so the correlator runs one symbol behind the combiner.

After each dwell the magnitude estimate M = max(abs(Re C), abs(Im C)) +
min(abs(Re C), abs(Im C)) / 2 of every lag is compared with the lane's peak so far;
the first lag with the largest M wins ties. After the last dwell, for each
searched lane that was qualified for every symbol of the search, had no
DELAY or WEIGHT write or reset during it, and has a peak M above 0 and at
least CORR_THRESH x 2^8:

- the new trim gives D = min(max(D + tau_peak, 33), 2014);
- the shared sequential CORDIC finds the angle phi of C(g, tau_peak) (the
  value scaled by a power of two to 16 bits, then 16 vectoring iterations),
  and rotates (2^14 / 1.6468, 0) by -phi in 16 more iterations to give the
  new rot(g);
- the lane becomes aligned.

The new trims and rotations are applied together in the cycle after the
first ``sum_valid`` that follows the CORDIC work for the last lane, so that
every update falls between two combined symbols and the combiner has at least
38 cycles to fold the weight in. While no sums arrive (MBIST), the update
waits. D(g) of a search is taken at its first captured symbol. PHASE holds
phi in units of 2^-16 turn and LANE_STATUS the peak lag.

Adding the peak lag to the existing trim, rather than replacing it, keeps a
lane aligned through repeated searches. Holding the reference lane fixed and
correlating against the set of aligned lanes keeps two misaligned lanes from
trading places: each moves toward the fixed reference.

Operating point
~~~~~~~~~~~~~~~

The search is specified at an Es/N0 of -3 dB per antenna with 256-symbol
dwells (DWELL_LOG2 8, 4.1 ms a search with LAGS = 2) and CORR_THRESH 0x01C0,
for a lane that joins two or more aligned lanes. The input is held at 32 LSB
rms per component, which sets the scale of M. At this point both searches of
the case below end with every lane at its true lag in at least 99% of runs.

The figures come from the reference model
(``python3 model/lanternfish_model.py search_stats``, with ``--es-n0``,
``--dwells`` and ``--corr-thresh`` for the other rows), over noise seeds 1 to
the number of runs. Each run is the testbench's case. Lane 2 joins five symbols
late while lanes 1 and 3 are aligned, so the first search also searches lanes 1
and 3 against two lanes each, and a second search then searches all three. A
lane search is right when its peak is at the true lag and reaches CORR_THRESH x
2^8, wrong when another lag wins and reaches it, and rejected below it. A
rejected lane keeps its trim and rotation. A run is right when every peak lag
of both searches is true and lane 2 is accepted.

.. list-table::
   :header-rows: 1

   * - Es/N0 per antenna
     - DWELL_LOG2
     - CORR_THRESH
     - Runs
     - Lane searches right
     - Rejected
     - Wrong
     - Runs right
   * - -3 dB
     - 8
     - 0x01C0
     - 500
     - 2,974
     - 26
     - 0
     - 499 (99.8%)
   * - -4 dB
     - 8
     - 0x01C0
     - 200
     - 1,104
     - 96
     - 0
     - 196 (98.0%)
   * - -5 dB
     - 8
     - 0x0000
     - 200
     - 1,173
     - 0
     - 27
     - 183 (91.5%)
   * - -5 dB
     - 9
     - 0x0000
     - 200
     - 1,195
     - 0
     - 5
     - 197 (98.5%)
   * - -5 dB
     - 10
     - 0x0000
     - 200
     - 1,197
     - 0
     - 3
     - 199 (99.5%)

At -5 dB with 256-symbol dwells the peak at the true lag stands too little
above the noise of the other 63 lags. The median of the largest M away from
the true lag is about half the median M at the true lag (284 against 566 in
units of 2^8 for lane 2, 218 against 395 for a lane searched against two), and
M at the true lag has a long low tail, so in 2.3% of lane searches a lag
anywhere in the range wins. Longer dwells raise the true peak faster than the
noise, but at -5 dB a lane's symbol loop now and then slips, which no dwell
length cures, so 1,024-symbol dwells still miss one run in 200 at four times
the search time. At -3 dB M at the true lag is about 1.7 times larger and the
largest M at other lags only 1.2 times, because the input level is held. The
one miss in 500 runs is a lane searched against two lanes whose true peak
(249) fell just below a noise peak.

CORR_THRESH 0x01C0 lies below the lowest M at the true lag of lane 2 in the
500 runs at -3 dB (524) and above 97.7% of the largest M at the other lags,
so a lane without signal is moved in about one search in 40 rather than in
every one. It rejects 2.6% of the searches of aligned lanes against two lanes,
which then keep their trim. M grows with the dwell length and with the number
of lanes in the search set, so a search at another dwell, or against the
reference lane alone, needs a threshold of its own.

Carrier loop
------------

.. list-table::
   :header-rows: 1

   * - Cycles
     - Step
   * - 1 to 3
     - rotate: u = s exp(-j theta) on four 20 x 16 multipliers, >>> 14 and
       saturated to 20 bits
   * - 4
     - detect: e_c = Im u if Re u is at least 0, else -Im u
   * - 5 to 6
     - filter: F_c += scaled(e_c, CAR_GAIN.KI); step = scaled(e_c, CAR_GAIN.KP) + F_c.
       F_c saturates at 32 bits.
   * - 7
     - NCO: theta += step
   * - 8 to 9
     - table: cos and sin of theta from a quarter-wave table of 256 entries
       indexed by theta bits 29:22, with the quadrant from bits 31:30
   * - 10
     - apply: the coefficient registers used by the rotation take cos and sin

So the carrier loop takes 10 cycles from the combined symbol to the phase
applied to the next symbol. The carrier loop asserts this in simulation.
The filter's step uses the frequency term as updated in the same symbol.
The coefficient registers reset to (2^14, 0), and the table holds
round(16384 sin((n + 0.5) pi / 512)) for n = 0 to 255, the sine at the centre
of each step. Re u leaves as the soft symbol, and the lock detector sums
abs(Re u) - abs(Im u) over blocks of 64 symbols and, at the end of each block, sets
LOCK while the block mean is at least LOCK_THRESH (unsigned). The count and
the partial sum advance only with combined symbols, so LOCK holds, and a
block stays open, while none arrive. The register file compares LOCK with its
own copy from the previous cycle and sets ALERT.LOCK_LOST on a fall from 1 to
0, so the bit is set one cycle after LOCK falls.

Output port
-----------

``out_data`` = saturate(Re u >>> OUT_SHIFT) to 8 bits, registered, with
``out_valid`` registered beside it for one cycle. While ``test_mode`` and
``scan_en`` are high, ``out_data[i]`` carries the scan output of chain i.
``out_clk`` is ``clk`` inverted and passed through a fixed chain of delay cells
(``lf_clock_delay``, a wrapper of kit delay cells) of about 1.5 ns at the
slow corner and 0.65 ns at the fast corner.

SPI slave and register file
---------------------------

The ``spi_sclk`` domain holds the bit counter, the MOSI shift register and the
MISO shift register. These are reset asynchronously while ``spi_cs_n`` is high
or the SPI hold is set. The SPI hold is a core-domain flip-flop that ``rst_n``
sets and that clears only after the synchronized ``spi_cs_n`` has been seen
high, so that a frame cut by ``rst_n`` is ignored to its end. After the 8th
bit of a read, or the 24th bit of a write, the sclk domain loads a holding
register with the command and data and flips a request toggle. The toggle and
the holding register are reset by ``rst_n`` alone, because ``spi_cs_n`` may
rise half an SPI period after the last bit, before the core has taken the
request. The core synchronizes the toggle with two flip-flops, performs the
access in ``lf_regfile``, and for a read holds the data stable in a return
register. The sclk domain loads that register into the MISO shift register at
the 16th rising edge, at least eight SPI periods (320 ns) after the request,
while the core needs at most 20 cycles (200 ns). MISO is launched on the rising
edge after the master's sampling edge, because a falling-edge launch through a
10 pF pad does not meet the 40% output budget.

ALERT bits are set by one-cycle events: the FIFO overflow toggles, the rise of
the MBIST fail flag and the fall of LOCK. A set in the same cycle as a write of
1 to the same bit wins, so that no event is lost. ``status_alert`` is the
registered OR of the ALERT bits that ALERT_MASK enables, one cycle behind
both registers.

MBIST
-----

``lf_mbist`` owns every change of A_BIST_EN. When MBIST_CTRL.EN rises it asks
the four deskew controllers for their SRAMs. Each finishes its current access,
holds A_MEN low for one idle cycle, raises A_BIST_EN in its collar, idles one
more cycle and acknowledges. With all four acknowledged, the sequencer sends
one compact command per cycle to all collars at once: operation (idle, write,
read), word address (10 bits) and data background (all zeros or all ones). Each
collar registers the command, drives the BIST ports of both its SRAMs with it,
and compares both read words with the background two cycles later, setting a
sticky fail bit on a mismatch. The algorithm is March C- over the 1,024 words:
up w0; up (r0, w1); up (r1, w0); down (r0, w1); down (r1, w0); up r0, that is
10,240 operations, about 103 us. DONE, PASS, FAIL and the failing lanes go to
MBIST_STATUS, and a failure sets ALERT.MBIST_FAIL. When EN falls the collars
drop A_BIST_EN with an idle cycle on each side and hand the SRAMs back.
``lf_sram_1024x32`` asserts in simulation that A_BIST_EN never changes in a
cycle adjacent to an access, and forces A_MEN, A_BIST_MEN and A_BIST_EN low
while ``test_mode`` is high, so that scan shift and capture never access an
SRAM.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock (SDC name)
     - Source
     - Period
     - Drives
   * - ``clk``
     - pad ``clk``
     - 10 ns
     - all core logic through four group clock gates; the SRAMs; MBIST
   * - ``lane0_clk`` to ``lane3_clk``
     - lane pads, asynchronous to ``clk``
     - 10 ns
     - input capture and FIFO write side of one lane
   * - ``spi_sclk``
     - pad, asynchronous
     - 40 ns or longer
     - SPI shift logic
   * - ``out_clk``
     - generated on the port ``out_clk`` from ``clk``, inverted and delayed
     - 10 ns
     - forwarded with the output data
   * - ``shift_clk0`` to ``shift_clk3``
     - generated at the group clock gates from ``clk``, shift mode only
     - 40 ns, rising edges 10 ns apart
     - chain group g

Every flip-flop of the core but the stagger counter and the reset
synchronizers belongs to one of four chain groups. Group g is clocked by
``clk_group[g]``, the output of the clock gate wrapper ``lf_clock_gate`` (kit
cell sg13g2_slgcp_1, its scan enable tied low) on ``clk``. A two-bit stagger
counter on the ungated ``clk`` enables gate g in cycle g of every four while
``test_mode`` and ``scan_en`` are high, and enables every gate otherwise. In
the shift SDC, ``shift_clk<g>`` is a generated clock on gate g's output with
edges 1, 2 and 9 of ``clk`` shifted by 2g edges.

.. list-table::
   :header-rows: 1

   * - Group
     - Units
     - Flip-flops at first synthesis
   * - 0
     - lane 0 demodulator; correlator control and CORDIC
     - 2,386
   * - 1
     - lane 1 port, demodulator and buffer; lag unit 0; register file
     - 2,322
   * - 2
     - lane 2 port, demodulator and buffer; lag unit 1; carrier loop, output
       port, SPI slave, MBIST sequencer
     - 2,313
   * - 3
     - lane 3 port, demodulator and buffer; lane 0 port and buffer; combiner
     - 2,278

The table holds for LAGS = 2. Every lag unit has at least 368 accumulator
flip-flops, so at LAGS = 4 no placement of the two further units keeps the
chains within 10%, and another LAGS needs a new group assignment, which the
floorplan and scan check in CI enforces.

Units are clocked whole, and the correlator's control (1,728 flip-flops) is
too large to sit beside a whole lane, so lane 0's port and buffer join group 3.
The groups then lie within 5% of each other (LAGS = 2, first synthesis). The
assignment is held in ``lf_pkg`` and followed by ``lf_core``, the test clock
muxes and the shift constraints.

In test mode a clock mux wrapper (``lf_clock_mux``) hands lane g's capture and
FIFO write side to the clock of its lane port's group and the SPI logic to
``clk_group[2]``, so that every domain shifts and captures on the core clock. SRAMs, clock gates,
clock muxes, delay cells and synchronizers are instantiated only through
wrappers (``lf_sram_1024x32``, ``lf_clock_gate``, ``lf_clock_mux``,
``lf_clock_delay``, ``lf_sync``).

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - MBIST_CTRL.EN
     - Timed clocks
   * - ``func``
     - 0
     - 0
     - 0
     - ``clk``, lane clocks, ``spi_sclk``, ``out_clk``
   * - ``mbist``
     - 0
     - 0
     - 1
     - the same, with the SRAM BIST ports live
   * - ``capture``
     - 1
     - free
     - 0
     - ``clk`` at 100 MHz into every group
   * - ``shift``
     - 1
     - 1
     - 0
     - ``clk``, ``shift_clk0`` to ``shift_clk3``

In shift, a path from group g to group h sees a capture edge 10 ns times
((h - g) mod 4) after launch, or 40 ns within a group.

The capture mode leaves ``scan_en`` free, so that its change between shift
and capture is timed. After ``scan_en`` rises, group 0 shifts on the next
edge of ``clk``, and after it falls every group captures on the next edge,
so the scan enable net (``test_mode`` and ``scan_en``) must reach every scan
flip-flop's SCE, every clock gate's test enable and the stagger counter
within one period. ``scan_en`` has the budget of the other test inputs, 20%
of the period from the mean clock arrival. With ``scan_en`` free the mode
also times the scan data paths at 100 MHz, which is stricter than shift.
``out_data`` is timed in capture from the output register alone, since the
scan-out select passes a chain end only while ``scan_en`` is high, and the
path from ``scan_en`` through the select to ``out_data`` is left to the
tester (integration notes, Test).

Clock tree
~~~~~~~~~~

The tree builder gives each group gate, the SRAM branches and the lane and
SPI clocks trees of their own, and does not balance them against each other.
The clock stage then adds three things. Each group gate (an slgcp_1) drives
a buf_16 placed beside it, which takes the wire to its tree roots. Every
early register tree of ``clk`` gets delay cells at its root until its mean
arrival at slow matches the latest group's, and the ungated stagger counter
and core reset synchronizer get theirs at their clock pins. The registers of
``out_data`` and ``out_valid`` leave their group's tree for a branch of
their own off the gate's buffer, with a repeater every 400 um and one leaf
for each half of the east edge, set 0.35 ns before the register mean.

Balance matters in capture, where ``rst_n`` reaches every flip-flop through
the synchronizer bypass, so that every register is a port register and must
arrive within 0.5 ns of their mean. An early synchronizer also made hold
repair pad the shared reset tree in func. The early symbol registers win
setup at the output port, whose clock ``out_clk`` has only the pad and the
delay chain as insertion. The offsets are set on placement parasitics, which
overrate the symbol branch's long trunk: routed, it arrived 0.645 ns before
the mean of the 14 port registers of ``clk`` at slow (run r10), beyond the
window, while ``out_data`` met its budget; after the repair round on the
routed database the window held at 0.436 ns (run r11).

Clock gating
~~~~~~~~~~~~

Release 2.0 gates the functional clock. Every register with an enable takes
its clock from an integrated clock gate (kit cell sg13g2_slgcp_1) in place of
a hold multiplexer, where at least eight registers of one unit share the
enable. Synthesis inserts the gates (Yosys ``clockgate`` ahead of flip-flop
mapping), and the scan stage joins each gate's test enable SCE to the scan
flip-flops' enable, the AND of ``test_mode`` and ``scan_en``. So every gated
register shifts in shift mode, the functional enables gate in capture, and
``scan_en`` high with ``test_mode`` low changes nothing.

These units keep free clocks: the lane ports (input capture at the pads,
the FIFO words and the core-side sample registers), the output port, the synchronizers, the
reset and stagger logic of ``lf_clock_reset``, the SPI slave, whose clock
runs only inside a frame, and the MBIST sequencer and collars. The enables of
the last two follow MBIST_CTRL.EN, which the func SDC holds low, so a gate
there would leave its registers unclocked in func. In capture the lane
FIFO words reach the group clock through the lane mux and its tree, and a
gate behind that put them 0.56 to 0.85 ns past the mean of all registers at
slow in run r22, beyond the 0.5 ns window. The SRAM clocks stay free.

.. list-table::
   :header-rows: 1

   * - Unit
     - Gates
     - Gated flip-flops
     - Free flip-flops
   * - ``lf_demod`` (each of 4), with its multiplier
     - 8
     - 353
     - 305
   * - ``lf_correlator``, lag units and CORDIC
     - 43
     - 2,308
     - 555
   * - ``lf_combiner``
     - 23
     - 651
     - 118
   * - ``lf_carrier_loop``
     - 10
     - 489
     - 10
   * - ``lf_regfile``
     - 36
     - 598
     - 69
   * - ``lf_deskew`` with its MBIST collar (each of 4)
     - 7
     - 171
     - 61
   * - Other units
     - 0
     - 0
     - 944
   * - Total
     - 172
     - 6,142
     - 3,160

The table counts the synthesized netlist of run r23. Gating took the cell
count at synthesis from 74,709 to 63,758 and the cell area from 1,081,977
to 986,866 um2: 100,416 um2 of hold multiplexers went and 172 gates of
30.84 um2 came. An earlier trial that also gated the lane FIFO words (run
r22) had 204 gates and 6,654 gated flip-flops.

Each gate is placed at the centre of its registers, so that its tree is
short, and drives that tree through a buf_8 beside it. The clock tree stage
treats every clock gate, a group gate or an inserted one, found by the
cell's Liberty attribute ``clock_gating_integrated_cell``, as the root of a
branch. The tree builder hangs an inserted gate on a leaf of its group's
tree, so that its registers arrive later than the group's free registers by
the gate and its own tree. At the clock tree stage of run r22 the group
branches arrived at 2.76 to 3.13 ns at slow and the inserted branches at a
median of 3.13 ns, quartiles 3.01 and 3.23 ns and at most 3.62 ns.

The target is therefore the ninth decile of all branches, and every earlier
register is brought to it: a whole group that is early by delay cells at
its tree's root, each early inserted gate by delay cells ahead of its clock
pin, so that the gate and its registers move together and its enable keeps
its timing, and each leaf of early free registers by delay cells ahead of
its flip-flops. Each delayed branch ends in a buf_4 that drives its loads,
with the delay cells ahead of it, because a delay cell's slow edge at a
clock pin breaks the 150 ps clock slew limit (run r23: 972 pins, up to 310
ps). The latest tenth of the branches stays late. Taken as the
target, it would hold the symbol port registers (set 0.25 ns before the
target, see Clock tree) about 0.25 ns past release 1.1's, which was the
whole of ``out_data``'s setup margin. The clock stage reports the capture
spread, every register's arrival at slow against their mean, which must
stay inside the 0.5 ns window.

A gate sees the clock earlier than its registers by the tree below it, so
its enable path is shorter than a period by that much, and it is repaired
to the flow's +0.3 ns aim at slow like every other path.

Resets
------

``rst_n`` asserts asynchronously everywhere and is released through
two-flip-flop synchronizers, one in the core domain and one in each lane clock
domain. In test mode the synchronizers are bypassed so that the tester owns
the reset. What each reset does alone:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Reset
     - Effect
   * - ``rst_n``
     - Every register takes its reset value, every lane is in reset-free
       state with default settings, MBIST is idle, the SPI hold is set, and
       ``out_valid`` is low. Lanes start as soon as their clocks run; the
       first output follows once a lane qualifies (D + 32 symbols). ALERT,
       LOCK, the lock detector and the register file's copy of LOCK are
       cleared, so the reset itself sets no LOCK_LOST, and ALERT_MASK returns
       to 0x001F with LOCK_LOST masked.
   * - LANE_CTRL.SOFT_RESET of lane g
     - Resets lane g's port and FIFO (through a synchronizer into the lane
       clock domain), its demodulator and its buffer write side. The lane
       leaves the sum at the next combined symbol and loses its aligned flag.
       Its DELAY, WEIGHT and other registers keep their values, and its TRIM
       is kept. The buffer's read side, the MBIST collar, the other lanes,
       the correlator and the output run on. When the bit is cleared, the
       write index is loaded from the effective reference lane. LOCK and
       ALERT are not reset, and LOCK falls only if a later block mean drops
       below LOCK_THRESH.
   * - ``spi_cs_n`` high
     - Resets the SPI bit counter and shift registers only. A frame cut
       before its access bit makes no access.
   * - MBIST ownership
     - Not a reset, but the lanes stop writing and lose qualification, and
       requalify once the SRAMs are handed back. Once the symbol already being
       combined has passed, no block of the lock detector ends, so LOCK holds
       and LOCK_LOST is not set.

No port accepts a transfer while the logic behind it is in reset: bytes on a
lane in reset are ignored, SPI frames are ignored while ``rst_n`` is low and
until the SPI hold clears, and ``out_valid`` is low during ``rst_n``.

Floorplan
---------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Die
     - 2,950 um square
   * - Core
     - square, 2,207.52 um
   * - Process monitor keep-out
     - 300 x 300 um at the core's north-east corner: no rows, no cells or
       macros, no metal below TopMetal1
   * - Pads
     - 74: 56 signal, 4 IOVDD, 4 IOVSS, 5 VDD, 5 VSS
   * - Signal routing
     - Metal1 to Metal5; TopMetal1 and TopMetal2 carry the grid

Per side the ring holds west 22 (lanes 0 and 1, lane 0 to the north, one pad
each of VDD, VSS, IOVDD, IOVSS), south 22 (lanes 2 and 3, lane 2 to the west,
the same supplies), east 16 (the output port, two VDD, two VSS, IOVDD, IOVSS)
and north 14 (SPI, clock, reset, test, status, and one of each supply). Each
lane clock pad sits in the middle of its eight data pads, and ``out_clk`` in
the middle of the output pads. The pad order and bonding list are given in the
integration notes.

The SRAMs stand on the core edges next to their lanes as four towers of two.
Each tower is a facing pair, one macro in R0 above one in MX, with their pin
edges facing a shared horizontal channel of about 90 um, so a tower is about
417 um wide and 763 um tall. The towers of lanes 0 and 1 stand flush with the
west edge, lane 0 to the north, and those of lanes 2 and 3 flush with the south
edge. Each lane's buffer controller and MBIST collar sit in its channel, at the
pins. The correlator and combiner sit where the lanes converge, inside the
south-west quadrant; the carrier loop and output port toward the east; SPI,
registers, MBIST sequencer and clock and reset logic near the north pads.

Core size
~~~~~~~~~

Utilization is the area of standard cells (fill and decap excluded) and SRAMs
over the core area less the monitor corner. The target is 52%, held to
within one point, since the core side moves in steps of 30.24 um (rows and
sites) and one step changes utilization by about 1.5 points. The plan sized
the core at about 1,905 um from an estimate of 33,600 cells. The first
synthesis gave about twice that (see Size), and the core is sized from the
placed cell area instead:

.. list-table::
   :header-rows: 1

   * - Item
     - Area
   * - SRAMs, 8 x 416.64 x 336.46 um
     - 1,121,462 um2
   * - Cells at placement, scan flip-flops and repair included (run r03)
     - 1,283,365 um2
   * - Clock tree and hold buffers still to come, about 5%
     - 64,000 um2
   * - Total
     - 2,469,000 um2
   * - Core less corner at 52%
     - 4,748,000 um2
   * - Core, adding the 90,000 um2 corner
     - 4,838,000 um2, a square of 2,200 um

The core side is a whole number of 30.24 um steps (rows and sites), which
gives 2,207.52 um, and the die is 2,950 um. At RTL freeze the routed
database of run r08 holds 1,358,516 um2 of cells (scan, tree, hold and
antenna cells included, fill excluded) and the SRAMs, 51.85% of the core
less the corner. Exactly 52% would need a core of 2,204.36 um, off the grid,
so the outline stays at a core of 2,207.52 um and a die of 2,950 um.

Release 2.0 took the outline again from the same 52%. Release 1.1's
routed database held 1,384,428 um2 of cells at 52.40%. Clock gating takes
95,111 um2 net out at synthesis (see Clock gating) and the spare cells add
6,831 um2, so about 1,296,100 um2 of cells and the SRAMs' 1,121,462 um2
were expected to fill 50.5% of release 1.1's core less the corner. Its
first build (run r23) was therefore laid out on a core of 2,177.28 um and a
die of 2,920 um. Its routed database read 53.64%, outside the band, because
the clock balance's delay cells and the hold repair that their skew
brought took the hold and delay cells from 21,268 to 60,748 um2. At that
cell area 52% falls on a core of 2,207.52 um (52.16%), so release 2.0 keeps
release 1.1's outline, a core of 2,207.52 um and a die of 2,950 um. The pad
positions, bonding list and supply feed points are then release 1.1's as
well. The routed database of run r24 on this outline reads 52.29%.

Spare cells
~~~~~~~~~~~

Spare cells for later metal-only changes are placed after global placement
and the scan stitching. A set of NAND2, NOR2, inverter, buffer and MUX2
(``sg13g2_nand2_1``, ``nor2_1``, ``inv_1``, ``buf_1``, ``mux2_1``) with one
tie-low cell holding their inputs stands at every point of a 160 um grid
that falls on a row clear of the SRAMs and the monitor corner. The sets are
dont_touch. Ten spare scan flip-flops (``sg13g2_sdfrbpq_1``) stand at the
centres of the register file (four), the carrier loop (two) and each
demodulator (one each), since release 1.1's change needed three flip-flops
in the register file. Each takes the clock of a free register of its unit,
since a register without a clock fails the unclocked check of every mode.
Their data, scan data and scan enable are tied low and their reset high,
and they are left out of the chains. They carry no dont_touch, which stops
the clock tree builder, and repair leaves them alone because they drive
nothing. The flow lists every spare by name and place (``spares.txt`` of
the build, kept for run r24 as ``runs/r24_spares.txt``). On release 1.1's
outline they are 120 sets and 10 flip-flops, 750 cells and 7,094 um2, about
0.5% of the cell area.

Size
~~~~

.. list-table::
   :header-rows: 1

   * - LAGS
     - Cells at synthesis
     - Flip-flops
   * - 4
     - 81,602
     - about 10,600
   * - 2
     - 74,588
     - 9,311

The planned size is about 75,000 cells at LAGS = 2, from trial synthesis
(runs r01 and r03). The first estimate of 32,000 cells counted about 5,500
flip-flops. The arithmetic of this specification needs 9,311: 658 in each
demodulator (three complex 24-bit integrators, two 32-bit NCOs, their
frequency terms and the multiplier pipeline), 1,728 in the correlator's
control and the rest in the deskew controllers, the combiner, the carrier
loop, the ports and the registers. By unit, the four demodulators take
26,300 cells, the correlator and its two lags 14,900, the carrier loop and
the combiner 13,700, the four demodulator multipliers 4,800, the lane FIFOs
and deskew controllers 5,900 and everything else 8,900 (run r12's synthesis).
The cell limit is 150,000, twice the estimate, because synthesis settings
alone move IHP cell counts by half.

Timing budgets
--------------

All timing is signed off at slow (1.08 V, 125 C) with maximum RC and 5% OCV,
hold also at fast with minimum RC, in all four modes. Uncertainty is 0.3 ns
for setup and 50 ps for hold.

SRAM read path
~~~~~~~~~~~~~~

The SRAM's clock-to-output at the slow corner is about 7.3 ns. The read data
goes straight into a register placed at the pins. With the SRAM clock branch
arriving about 1 ns before the register tree, the budget is 10 + 1.0 - 7.3 x
1.05 - 0.3 - 0.1 (setup) - 0.2 (wire) = 2.7 ns of slack. The early SRAM clock
also covers the SRAMs' input hold requirement of about 0.85 ns at slow, since
the address and data registers launch about 1 ns after the SRAM's edge.

Lane inputs
~~~~~~~~~~~

With input delays of 1.0 ns min and 4.5 ns max to ``lane<g>_clk`` at its pin,
and L_d and L_c the data and clock insertion delays from the pins to the
capture register, setup needs L_d - L_c below 10 - 4.5 - 0.3 - t_setup, about
5.1 ns, and hold needs L_c - L_d below 1.0 - 0.05 - t_hold, about 0.9 ns.
Both paths pass one sg13g2_IOPadIn, and the capture registers stand at the
pads with the lane clock tree kept to the lane port, so both hold.

Output port
~~~~~~~~~~~

Data leave a register on the rising edge of ``clk`` (insertion L) and cross an
IOPadOut16mA into 10 pF (t_pad, about 4.3 ns at slow and 2 ns at fast).
``out_clk`` is the falling edge of ``clk`` (insertion L') through the delay
chain d and the same pad. Setup at slow: the capture edge of ``out_clk`` is at
5 + L' + d + t_pad, and the data arrive at L + t_cq + t_pad, so the slack is
5 + d - 4.0 - t_cq - 0.3 + (L' - L), about 1.5 + 5 - 4.0 - 0.5 - 0.3 = 1.7 ns
with L' = L. Hold at fast: the previous ``out_clk`` edge is 10 ns earlier,
giving 10 - 5 - d + t_cq - 0.05 = 10 - 5 - 0.65 + 0.2 - 0.05, about 4.5 ns.
Neither edge of ``clk`` alone centres the window, which is why the chain is
there. The first timing run replaces these estimates.

SPI
~~~

At 25 MHz the 40% budgets leave 24 ns from the sclk edge for ``spi_mosi`` and
``spi_cs_n`` to reach their registers, and 24 ns for ``spi_miso`` to be valid
at its pin after the rising edge that launches it, including about 4.3 ns of
pad delay into 10 pF.

Crossings
~~~~~~~~~

The lane FIFO pointers, the SPI request toggle with its holding register, the
slip and overflow toggles, the SPI hold and the resets cross through
two-flip-flop synchronizers or are held stable under a synchronized
qualifier. Each is
bounded by set_max_delay of one core period (10 ns). The one exception is
``spi_cs_n`` into the core synchronizer that clears the SPI hold. Its input
delay is 16 ns after the ``spi_sclk`` edge, so it is bounded at 20 ns from
that edge, which leaves 4 ns for the pad and the wire to the synchronizer.
The synchronizer is placed at the ``spi_cs_n`` pad, and hold is not checked
on this path, since the synchronizer takes any phase.

Power
-----

Power is read by the sign-off command at slow on the final database, with
the activity of the sustained testbench run. Release 1.1 (run r21) read
69.28 mW: clock network 22.58, sequential 29.04, combinational 5.41, SRAMs
1.33 and pads 10.91 mW. Almost all of the clock and sequential power is
the 100 MHz clock at the 9,302 flip-flops and their tree, although most
registers change at most once per symbol. Release 2.0 sets a goal of at
most 55 mW on the same workload.

The estimate before layout rests on release 1.1's breakdown and on the
enables of the gated netlist, whose duty on the sustained workload was read
from the toggle rate of each gate's output in the activity that the sign-off
command simulated on the clock tree database of run r22 (the gates that run
r23 keeps are the same):

.. list-table::
   :header-rows: 1

   * - Unit
     - Gated flip-flops
     - Mean duty of their gates
   * - ``lf_correlator`` with lag units and CORDIC
     - 2,308
     - 0.069
   * - ``lf_demod`` (4), with multipliers
     - 1,412
     - 0.040
   * - ``lf_deskew`` (4)
     - 684
     - 0.023
   * - ``lf_combiner``
     - 651
     - 0.038
   * - ``lf_regfile``
     - 598
     - 0.000
   * - ``lf_carrier_loop``
     - 489
     - 0.019
   * - All
     - 6,142
     - 0.043

In release 1.1 these 6,142 flip-flops took 18.43 mW and the 3,160 that stay
free 10.61 mW. At a duty of 0.043 the sequential power falls to about 11.4
mW, and the 172 gates add about 0.8 mW (4.4 uW each, as the group gates of
release 1.1). The tree above the gates still runs at 100 MHz, but it clocks
about 2,900 sinks in place of 9,302, so the clock network falls to about 8
mW, and the delay cells of the balance add about 1 mW. With the
combinational, SRAM and pad power unchanged, the estimate is about 39 mW,
with 16 mW of room to the goal. No RTL enable is therefore added: the
demodulators' sample registers, integrators and multiplier pipelines, which
have no enable (1,220 flip-flops, 4.45 mW in release 1.1), stay as they are.
The routed figure is the sign-off command's.

Power grid and IR drop
----------------------

TopMetal1 and TopMetal2 carry the grid. A core ring on both layers joins the
five VDD and five VSS pads. Its two lines are 10 um wide and 5 um apart, the
kit's least TopMetal2 space beside a line wider than 5 um over a parallel run
of more than 50 um (TM2.bR). The kit's deck does not flag that rule between
two wide lines, so the sign-off DRC also runs the rule in the form that the
kit states it, as an own deck of the configuration. Stripes cross the whole core, the monitor corner
included, and reach the Metal1 rails through via stacks everywhere except over
the corner. The SRAM supply pins VDD!, VDDARRAY! and VSS! are vertical Metal4
columns, and TopMetal1 is vertical too, so every SRAM gets a macro grid of
horizontal straps that crosses each column.

The drop limit is 2% per rail at 1.25 times the power of the worse of the
functional and shift workloads. At the functional workload this is 1.6%
(1.6 x 1.25 = 2.0), and the shift workload, with random fill, is checked by
a script of the project on the final database at 2% after the same factor.
The design target is 1.2% at the functional workload, which leaves the
remainder for the package.

Scan
----

Eight chains, two per group, within 10% of each other in length: about 1,160
flip-flops each at 9,300 flip-flops (1,140 to 1,193 in run r03). Flip-flops are swapped for scan
flip-flops after the floorplan, and chains are stitched by placement after
global placement, each inside its group. The lane-side and SPI flip-flops of a
group, which reach the group clock through a clock mux, stand together at the
head of one chain with a lock-up latch where the chain leaves them. No chain,
and no clock domain's segment ahead of a lock-up latch, ends on a
synchronizer's first stage, since the scan-out pad or the latch would load
that stage. The scan flip-flops shift while
``test_mode`` and ``scan_en`` are both high, through an and gate on the two
pads that the flow adds with the scan swap, so that ``scan_en`` alone leaves
the function alone. ``rst_n`` stays high while the chains shift.

Verification
------------

The self-checking testbench drives the pins only. Its lane clocks run 1.0,
3.5, 6.0 and 8.5 ns after the rising edge of ``clk``, and lanes 2 and 3 start
before the first edge of ``clk``, so that neighbouring lane FIFOs deliver their
samples in different core cycles. Its runs:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Run
     - Checks
   * - ``test=sustained``
     - four lanes at 2 Msym/s with every loop tracking; prints
       ``FIGURE symbol_cycles N`` (mean core cycles per output symbol over the
       steady window) and ``FIGURE symbols_lost N`` (transmitted symbols of
       the window missing or wrong at the output); its activity is the power
       workload
   * - delay search
     - a lane 5 symbols off at the search's operating point (see Correlator)
       is found and aligned, and a second search keeps it aligned
   * - resets
     - ``rst_n``, a lane reset, the reference lane's reset, each in
       mid-traffic, with an access in the first cycle after each ends
   * - SPI
     - a frame cut by ``spi_cs_n``, the first frames after ``rst_n``, a write
       with ``spi_cs_n`` raised half a period after the last bit, ``rst_n``
       released inside a read frame
   * - MBIST
     - entered and left with the lanes running, the wrapper's idle-cycle
       assertion live, PASS reported, lanes requalify
   * - delay range
     - delays of 33 and 2014 with trims at both ends of the lag range
   * - read priority
     - lane 1 three symbols off its DELAY against lane 0 and 0.36 symbol
       ahead of it, with a true delay of 41, so that each of its buffer
       writes falls between the correlator's two reads of lane 1 and on the
       SRAM of the second, which is lag 3 at LAGS = 2: the search must give
       TRIM 3, peak lag 3 and the lane's phase. In the same search lane 2 is
       15 symbols early, and the dwell of its lag -15 reads buffer indices
       of about 189 to 204 with its second read: TRIM -15, peak lag -15 and
       the lane's phase. Then REF_LANE is moved to lane 1 and back at five
       points a fifth of a symbol apart: one alignment over all moves,
       spacing within the Combiner's bounds, a latency step of less than
       half a symbol and none after each return
   * - two lanes and lock alert
     - two lanes in the sum. ALERT.LOCK_LOST cleared while LOCK is 1, then
       LOCK_THRESH raised above the block mean: LOCK falls and ALERT reads
       0x0020, ``status_alert`` stays low with ALERT_MASK at 0x001F and rises
       with 0x003F, the bit stays set when LOCK returns, and a write of
       0x0020 clears it. No LOCK_LOST is set in the sustained run, through
       MBIST, or by ``rst_n``, and every run reads VERSION 0x0202
   * - lane input
     - I/Q slip, FIFO extremes. Then lane 1 alone in the sum, with six stops
       of its clock, each of 50 periods (one symbol) and ten edges apart,
       which leave its FIFO empty at six different pointer values: its
       symbols at the output must move by exactly six and stay correct
   * - noiseless
     - zero input, a DC input with the subcarrier NCO stopped, and a clean
       lane under a carrier offset: output level, LOCK against LOCK_THRESH
       and the frequency term's step. Then bytes of 32 in symbols of 1,365
       samples, which saturate Z and Q to 32,767 at the first dump, must give
       every lane SUB_ADJ 2,047 (KI = 4). With symbols exactly 50 cycles
       apart, a write of 1 to clear ALERT.LOCK_LOST lands in the cycle that
       sets it (the bit stays set) and one cycle later (the bit clears)
   * - test mode
     - buffers filled with data that repeat every 2,048 symbols, then 60
       symbols of capture with random lane bytes: every stored symbol read
       after ``test_mode`` falls is whole, and MBIST passes. Shift in bursts
       with random lane bytes, left through ``rst_n``: reset values, MBIST
       passes, and the lanes start as after a clean reset. Then 5,100
       staggered shift edges observed at the pins: at RTL and on the
       synthesized netlist every demodulator's SUB_ADJ counts exactly 50, and
       on a netlist with chains every change of a chain's scan-out follows
       an edge of its own group
   * - loop latency
     - the RTL's assertions of the 6-cycle timing loop and 10-cycle carrier
       loop are live in every run. They and the other checks of functional
       pipelines are off while ``test_mode`` is high, where the registers
       carry chain data
   * - stagger (RTL only, extra bench)
     - 2,000 edges of shift with every lane byte 1 only before the edge of
       its port's group: every demodulator counts 9 or 10 symbols in SUB_ADJ,
       two steps each. A group that takes another group's edge, or more than
       one edge in four, changes a count.
   * - reference changes and rejoins (``make bench_review``)
     - the reference lane's reset with the next lane out of service, with
       another lane released a symbol off, and with the write indices more
       than a symbol apart after delay steps and ramps (no symbol lost,
       repeated or late, and spacing within the Combiner's bounds); a lane
       reset and requalified during a search with 256-symbol dwells (no other
       trim moves); REF_LANE rewritten with its own value after the reference
       lane's reset
   * - reference timing (``make bench_review``)
     - REF_LANE moved to a lane 0.3 symbol behind the reference and back, ten
       times at points a tenth of a symbol apart, so that some moves land
       before the new lane's strobe in the first half of the old reference's
       period: one alignment over all moves, spacing within the Combiner's
       bounds, a latency step of less than half a symbol with the new lane
       and none after the return
   * - same-cycle reset (``make bench_review``)
     - lanes 0 and 1 on clocks in one phase, so that their buffer writes fall
       in the same cycles, and lane 0, the reference, reset so that the
       reset lands 58 to 68 cycles after a common strobe, eleven trials from
       ``rst_n``: every spacing of 28 to 96 cycles and no symbol skipped or
       repeated
   * - partner one cycle behind (``make bench_review``)
     - as the same-cycle reset, with lane 1's clock and signal one lane clock
       period later, so that its buffer writes come one cycle after lane 0's
       and it reads late at lane 0's symbol wrap. The outputs with REF_LANE
       moved to lane 1 come exactly one cycle later than in the reference
       trial, and the same eleven resets give every spacing of 28 to 96 cycles
       and no symbol skipped or repeated
   * - scan with lanes live (``make bench_review``)
     - four lanes qualified and combining, their clocks stopped, then capture,
       4,000 shift cycles, capture and 4,000 more with random lane bytes and
       every assertion live, left through ``rst_n``: reset values, and the
       lanes are set up, searched and checked again
   * - restart after a time with no lane qualified (``make bench_review``)
     - the two lanes of the partner run, lane 0 reset with its clock stopped
       and lane 1's WEIGHT 0, then lane 0 released and restarted at points
       from 22 cycles early to 2 late, and once 5 symbols late: the first 32
       outputs after lane 0 qualifies keep the latency from before the reset
       within 0.25 symbol, 60 to 68 cycles apart
   * - negative carrier offset (``make bench_review``)
     - the sustained run's 2 kHz carrier offset with its sign turned, four
       lanes searched and locked: over 400 symbols every CAR_FREQ read is
       negative, its mean lies between -75 and -56 (-65.5 expected), LOCK
       holds and ``status_lock`` stays high

The delay search run takes its noise seed from ``+noise_seed`` (0 when it is
absent). The sign-off runs use seeds 1 and 2, and ``make bench_long`` runs
seeds 3 to 8. The plusargs ``+search_es_n0``, ``+search_dwell_log2`` and
``+search_thresh`` (hexadecimal) move the run to another point, and
``+reference_lag`` sets lane 1's lag behind lane 0 in the reference timing run
(0.3 symbol by default).

The runs of ``make bench_review`` are kept out of the design's bench, which
takes at most twelve runs. They are an extra bench of the sign-off
configuration, so that the mutant and coverage checks run them, and
``make signoff`` runs them as a step of its own, because a release does not
count an extra bench.

The stagger run is an extra bench of the sign-off configuration and not one of
the design's runs, because on a netlist the shift moves the chains and not the
function, and gatesim repeats the design's runs on the netlists.

The SRAM enables are checked outside the testbench, which sees the pins only.
A testbench of its own (``make sram_gate`` at RTL, ``make sram_gate_final`` on
the final netlist) holds A_MEN, A_BIST_MEN and A_BIST_EN of all eight macros
low through capture and shift, first with the lanes writing their buffers and
then after a March run while MBIST still owns the SRAMs, and fails if the
enables were never seen high outside test mode. ``make sram_gate_bad`` runs
it on a wrapper without the test-mode gate and expects it to fail. The shift
IR drop simulation also fails if one of these pins rises, so that its
activity shows the SRAMs idle.

Three mutants that survive the bench are taken as equivalent, because no
input sequence can tell them from the design. The reasons below are worked
by hand through the RTL and are not proved by a tool:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Mutant
     - Why it is equivalent
   * - output limiter compares with 126 instead of 127
     - The two compares differ only at a value of exactly 127, which the
       limiter passes unchanged either way.
   * - correlator ``level_index`` never reset
     - It loads on the same edge and in the same block as ``level_valid``,
       which is reset, and it is read only while ``level_valid`` is 1.
   * - lag unit ``operand_valid`` never reset
     - An edge inside reset loads it from the reset ``step_valid``. Without
       one, a stale 1 gives one product cycle with every operand, the job
       and the dwell at their reset values, so the head word is written back
       unchanged.

The correlator's read address mutant (the JOB_ADDRESS match held true)
shows only when a read is refused between its two grants. The read priority
run places a lane's write on that cycle in nearly every symbol and catches it.

Two mutants show only at a point that the delay search run does not force.
Bit 7 of the correlator's second read address stuck at 0 moves the reads of
odd lags only while bit 7 of the buffer index is set. Over a 256-symbol dwell
this costs half of the true lag's magnitude, which at -3 dB usually still
clears CORR_THRESH, so lane 2's odd lag in the read priority run is placed in
a 16-symbol dwell where the bit is set throughout. A stage of a
FIFO write-pointer synchronizer stuck at 1 leaves the FIFO working at a
longer latency in steady state, and shows only when the FIFO runs empty
with the write pointer on one of the values that the stuck bit changes. The
core then reads up to 15 old words again, and the lane's symbols slip. The
six clock stops of the lane input run cover those values.
