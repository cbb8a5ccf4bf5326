Lanternfish-CSC reference model
===============================

The reference model is a fixed-point model of the whole receive path of
Lanternfish-CSC: four lane demodulators, the deskew buffers, the combiner, the
correlator search with its CORDIC, the carrier loop, the lock detector and the
output quantization. It follows the arithmetic of the Lanternfish-CSC
specification (sections Number formats, Demodulator, Deskew buffer, Combiner,
Correlator, Carrier loop and Output port) and the register reset values of the
Lanternfish-CSC interface manual. A signal generator produces the four lanes,
and a set of scenarios measures acquisition, tracking and throughput against
the generator's own truth. The model is Python 3 with numpy and uses at most
four processes.

Structure
---------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Contents
   * - ``model/fixed.py``
     - saturation, ``scaled()``, NCO steps, the quarter-wave table and its
       quadrant logic
   * - ``model/demodulator.py``
     - one lane, sample by sample: both NCOs, the square-wave references, the
       three integrators, the timing and Costas detectors and their updates
   * - ``model/backend.py``
     - deskew buffers, qualification, combiner, correlator search, carrier
       loop, LOCK and ``out_data``, once per combined symbol
   * - ``model/cordic.py``
     - vectoring (angle of C) and rotation (rot(g)), 16 iterations each
   * - ``model/lane_source.py``
     - the lane signal generator
   * - ``model/analysis.py``
     - figures measured against the generator's truth
   * - ``model/lanternfish_model.py``
     - scenarios and the command line

The lane demodulators take no feedback from the back end, so each lane runs
as its own process over the whole record. Each dump at sample n is written to
the lane's buffer in core cycle 2n + 1, and the back end replays the writes of
all lanes in cycle order. The combiner runs on every write of the reference
lane, reads the other lanes at (k - D(g)) mod 2048 from circular 2048-entry
buffers, and passes its terms to the correlator and the carrier loop in the
same step.

Choices where the specification is open
---------------------------------------

The specification leaves the following points open. The model takes the
choice shown, and the RTL must either take the same one or be compared with
the tolerances given further down.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Point
     - Model
   * - Phase used for the references of a sample
     - the subcarrier phase after that sample's step, including any loop
       update added in the same cycle
   * - Cycle of the loop updates
     - samples reach the demodulator every second cycle in a fixed phase, so
       the timing update (cycle 6) is added with the third sample after the
       dump and the Costas update (cycle 7 or 8) with the fourth
   * - Frequency term in an update cycle
     - the step of that cycle uses the frequency term held before the update
   * - Dump when a negative phase update is added
     - a dump is a carry out of the 32-bit sum of phase, step and update; a
       sum below zero wraps without a dump
   * - Integrators
     - wrap at 24 bits (25 samples of 8 bits cannot reach that)
   * - Quarter-wave table
     - entry i is round(2^14 sin(2 pi (i + 0.5) / 1024)), so that cos reads
       entry 255 - i
   * - Rotation in the combiner and the carrier loop
     - both products of a component are summed before the shift by 14
   * - Carrier step
     - scaled(e_c, KP) plus the updated F_c, wrapped to 32 bits
   * - Correlation reference
     - r(g) is summed at full width from the unsaturated terms y(m), then
       shifted by 4 and saturated to 16 bits
   * - Lanes searched
     - the lanes other than the reference that are qualified when the search
       starts; a symbol adds to C(g, tau) only while lane g is qualified
   * - CORDIC input
     - C is shifted right until both parts fit 16 bits, or left until the
       larger part reaches 2^14
   * - CORDIC range
     - a vector in the left half plane is first turned by 90 degrees (z starts
       at plus or minus 0x4000), and a rotation angle beyond 90 degrees is
       handled the same way; x and y need 18 bits
   * - CORDIC constants
     - arctangents rounded to 2^-16 turn, start vector (9949, 0)
   * - Time of applying a search
     - trims and rotations are applied before the third combined symbol after
       the one that closed the last dwell
   * - LOCK blocks
     - counted from the first combined symbol; LOCK is set when the block sum
       is at least 64 times LOCK_THRESH

Signal source
-------------

Each lane carries the same BPSK sequence (a seeded pseudo-random sequence of
plus and minus one) on a 4 MHz square-wave subcarrier that is coherent with
the 2 Msym/s symbols, as complex baseband at 50 MS/s. Each lane has its own
delay in whole symbols, a timing offset in samples, a carrier phase and a
subcarrier phase, all drawn from the seed. The carrier offset (500 Hz by
default) is common to all lanes. Noise is complex Gaussian, and the sum is
rounded and clipped to 8 bits, I then Q.

Es/N0 is counted per antenna as N A^2 / (2 sigma^2), with N = 25 samples per
symbol, A the signal amplitude and sigma the noise per component. The input is
held at 32 LSB rms per component whatever the Es/N0, as the digitizer's gain
control would hold it, so that the 8-bit range is loaded to about four sigma.
At 6 dB this gives A = 16.8 LSB and a soft-symbol amplitude of about 420, and
at -5 dB A = 5.0 LSB and about 126.

``generate`` writes ``lane<g>.bin`` (two bytes per complex sample),
``symbols.txt`` (the transmitted bits), ``lanes.txt`` (the lane parameters),
``lane<g>_symbols.txt`` (the model's dump sample and Z(k) of each symbol) and
``output.txt`` (strobe cycle, index, ``out_data`` and LOCK of each combined
symbol), all computed with the register values given on the command line or
their reset values.

Running
-------

Every command runs from the repository root and exits with 1 when a check
fails.

.. list-table::
   :header-rows: 1
   :widths: 42 46 12

   * - Command
     - Run
     - Time
   * - ``python3 model/lanternfish_model.py selftest``
     - arithmetic checks and one lane acquiring at 6 dB
     - 0.3 s
   * - ``python3 model/lanternfish_model.py sustained``
     - four lanes at 6 dB, automatic searches, throughput
     - 2 s
   * - ``python3 model/lanternfish_model.py search``
     - four lanes at -5 dB, lane 2 five symbols late, two searches
     - 8 s
   * - ``python3 model/lanternfish_model.py pair``
     - lanes 0 and 1 at 6 dB, lane 1 five symbols late, two searches
     - 1.5 s
   * - ``python3 model/lanternfish_model.py gains``
     - documented register values against replacements at 6 dB
     - 7 s
   * - ``python3 model/lanternfish_model.py search_stats``
     - the testbench's delay search at its operating point over 500 noise
       seeds
     - 9 min
   * - ``python3 model/lanternfish_model.py generate --out DIR``
     - lane files and expected values for the testbench
     - 1 s

Register values can be given with ``--sub-gain``, ``--sym-gain``,
``--car-gain``, ``--dump-shift``, ``--out-shift``, ``--weight``,
``--lock-thresh``, ``--corr-ctrl`` and ``--corr-thresh``, and the conditions
with ``--es-n0``, ``--carrier-offset``, ``--ppm``, ``--seed`` and ``--lags``.
LAGS is 4 unless given, except in ``search_stats``, which takes the chip's 2.
``search_stats`` runs ``--seeds`` seeds from ``--seed`` on, for each
DWELL_LOG2 in ``--dwells`` (comma separated).
Settle times are in symbols from the lane's reset and are the first entry of
the running mean error (64 symbols at 6 dB, 256 at -5 dB) into 0.05 cycle of
subcarrier and 0.1 symbol of timing (0.06 and 0.2 at -5 dB), after which it
never leaves twice that band. A slip is a step of the lane's symbol index
other than one, and a half-cycle slip an inversion of its subcarrier lock.
The lane SNR loss is counted against 2 Es/N0 on the real part of Z(k) with the
true carrier phase removed.

Results
-------

Sustained workload
~~~~~~~~~~~~~~~~~~

``sustained`` runs four lanes at Es/N0 6 dB per antenna with delays of 0, 3, 1
and 6 symbols, SUB_GAIN 0x020F and SYM_GAIN 0x0111, CORR_CTRL 0x0082 and the
other registers at reset. The first search is applied at combined symbol 4100
with peak lags -3, -1 and -5, and the steady window is the 2589 symbols from
256 symbols after it.

.. list-table::
   :header-rows: 1

   * - Lane
     - Subcarrier settles
     - Symbol loop settles
     - Slips
     - Timing rms (symbol)
     - SNR loss (dB)
   * - 0
     - 119
     - 352
     - 0
     - 0.058
     - 1.26
   * - 1
     - 82
     - 64
     - 0
     - 0.046
     - 1.08
   * - 2
     - 192
     - 259
     - 0
     - 0.050
     - 0.76
   * - 3
     - 64
     - 93
     - 0
     - 0.063
     - 1.39

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Carrier loop settled after the first search is applied
     - 1 symbol (the rotations align the lanes to the reference, so the sum
       keeps its phase)
   * - Carrier loop settled from the first output symbol
     - 3506 symbols, while three of the four terms are still misaligned
   * - LOCK held from combined symbol
     - 4159
   * - Carrier phase error after the search
     - 2.0 degrees rms
   * - Soft-symbol SNR, Re u and ``out_data``
     - 13.79 dB and 13.54 dB, against 7.89 dB for one lane
   * - Mean cycles per output symbol (``symbol_cycles``)
     - 49.999
   * - Symbols lost (``symbols_lost``) and bit errors
     - 0 and 0
   * - Mean ``out_data`` magnitude
     - 11.8 LSB, none saturated
   * - Lowest 64-symbol lock statistic
     - 271, against LOCK_THRESH 256

Delay search at -5 dB
~~~~~~~~~~~~~~~~~~~~~

``search`` runs four lanes at -5 dB per antenna with lane 2 five symbols late.
The lanes start on SUB_GAIN 0x0010 and SYM_GAIN 0x0011, which are written to
0x000F and 0x0010 at symbol 3000. The first search starts at symbol 8000 with
DWELL_LOG2 10.

.. list-table::
   :header-rows: 1

   * - Search
     - Lane 1
     - Lane 2
     - Lane 3
   * - 1, applied at combined symbol 23330
     - lag 0, M 245461
     - lag -5, M 205287
     - lag +1, M 220387
   * - 2, applied at combined symbol 39717
     - lag 0, M 727860
     - lag 0, M 755127
     - lag 0, M 655761

Lane 3 moves by one symbol because its timing loop pulled in the other way
from reset. Every lane reads the same transmitted symbol as the reference
after each search, and the residual phase is at most 15.1 degrees. The lane
SNR loss is 1.25 to 1.89 dB.

Over seeds 1 to 8 (``search --seed N``) every search check passes. In seeds 2
and 6 the lane check fails because the 256-symbol mean timing error of one or
two lanes leaves 0.4 symbol for a while after settling, without a slip. With
the documented DWELL_LOG2 8 (``search --seed N --corr-ctrl 0x0080``) all
checks pass in 3 of the 8 seeds. The first search misses 3 of its 24 lane
searches, and the second search moves 5 of 24 aligned lanes by up to 31
symbols, because CORR_THRESH 0 accepts any peak.

Delay search statistics
~~~~~~~~~~~~~~~~~~~~~~~

``search_stats`` repeats the testbench's delay search over many noise seeds.
Each lane acquires at the run's Es/N0 on the weak-lane gains of the search
scenario, and at symbol 8000 lanes 1 and 3 are aligned to lane 0 from a
1,024-symbol correlation at their true lag, which stands in for the
testbench's quiet first search. Lane 2, five symbols late, then joins through
one search, and a second search follows at once. Every lane search is judged
against the generator's truth. A lane whose symbol index slips during a search
is right at its lag from either end of the search. The command prints the
outcomes, M at the true lag against the largest M elsewhere, the misses with
the timing error of the lanes in the dwell of the true lag, and the outcomes
for a set of other thresholds, taken from the same peaks. The figures of the
operating point are given in the specification (section Correlator). The
command exits with 1 when fewer than 99% of runs are right, as it does at
-4 dB (``search_stats --es-n0 -4 --seeds 200``, 98.0%).

The other thresholds are applied to the recorded peaks afterwards, so the
second search still starts from the lanes that the run's own CORR_THRESH
accepted.

Two lanes
~~~~~~~~~

``pair`` runs lanes 0 and 1 at 6 dB with lane 1 five symbols late and lanes 2
and 3 absent. The first search moves lane 1 by -5 (M 716014) and the second by
0 (M 685151). Lane 0 keeps TRIM 0, lane 1 reads the reference's symbol in
every combined symbol, and the residual phase is 3.4 degrees after the first
search and 0.5 degrees after the second. ``pair --lags 2`` and ``pair --lags 8``
give the same result.

Register values
~~~~~~~~~~~~~~~

The lane loop gains act on the square of the soft-symbol amplitude and the
carrier gains on its amplitude, so their bandwidth and damping depend on the
input level, which the interface manual does not state. At the input level of
the signal source the documented SYM_GAIN 0x050E is too lightly damped and the
documented SUB_GAIN 0x040D pulls in too slowly. The figures below are the
worst case over 12 seeds of four lanes (``gains --seeds 12``), with the
carrier settle time counted from the first search.

.. list-table::
   :header-rows: 1

   * - SUB_GAIN, SYM_GAIN at 6 dB
     - Lanes settle
     - Slips
     - Lane SNR loss
     - Lowest lock block
     - Result
   * - 0x040D, 0x050E (documented)
     - never
     - yes
     - 15.4 dB
     - 52
     - fails
   * - 0x020F, 0x050E
     - never
     - yes
     - 6.8 dB
     - 114
     - fails
   * - 0x040D, 0x0111
     - 1474
     - 0
     - 2.7 dB
     - 198
     - fails
   * - 0x020F, 0x0111
     - 826
     - 0
     - 1.6 dB
     - 292
     - passes

With 0x020F and 0x0111 the documented CAR_GAIN 0x1418, LOCK_THRESH 0x0100,
DUMP_SHIFT 0, OUT_SHIFT 5 and WEIGHT 0x40 all work at 6 dB: the carrier loop
settles within 116 symbols at 2.9 degrees rms, no soft symbol exceeds 999 of
the 16-bit range, and ``out_data`` averages 11.8 LSB with none saturated.
LOCK holds with a margin of 14%.

At -5 dB (``gains --es-n0 -5``, two seeds) no setting found passes every
check.

.. list-table::
   :header-rows: 1

   * - Register
     - Documented
     - At -5 dB
     - Evidence
   * - SUB_GAIN
     - 0x040D
     - 0x0010, then 0x000F
     - documented values lose 30 dB; replacement loses 1.8 dB at worst,
       without slips
   * - SYM_GAIN
     - 0x050E
     - 0x0011, then 0x0010
     - the timing mean still leaves 0.4 symbol for a while in some runs
   * - CAR_GAIN
     - 0x1418
     - 0x1219
     - 0x1418 does not settle (68 degrees rms); 0x1219 settles in 301
       symbols at 2.6 degrees, and gives 1.3 degrees at 6 dB
       (``gains --car-gain 0x1219``)
   * - LOCK_THRESH
     - 0x0100
     - 0x0008
     - the lowest 64-symbol mean of abs(Re u) - abs(Im u) is 27
   * - CORR_CTRL
     - 0x0080
     - 0x00A0
     - see the delay search above

The largest peaks seen are 7.6 x 10^5 (6 dB, 256-symbol dwells) and about
2.5 x 10^5 at -5 dB with 1024-symbol dwells. In units of 2^24, as first
specified, any CORR_THRESH other than 0 rejected every search, so the register
now counts in units of 2^8 and a peak of 0 never moves a lane. A threshold of
0 still lets a noise peak move an aligned lane at -5 dB with 256-symbol
dwells (5 of 24 aligned lanes in the search scenario's seeds).

At -5 dB two effects of the odd count of 25 samples per symbol limit the lane
loops. Over a symbol, r_i r_q sums to plus or minus one rather than zero, so
the Costas error carries a noise term of about 2 sigma^2 per symbol, and the
two halves of the transition integrator hold 12 and 13 samples, which biases
the timing error by about sigma^2. Each holds its loop up to about 0.06 cycle
or symbol off, and both are negligible at 6 dB.

Self-test
~~~~~~~~~

``selftest`` passes with the model's gains. Given the documented gains
(``selftest --sub-gain 0x040D --sym-gain 0x050E``) it fails its acquisition
check with a settle time of 2780 symbols and exits with 1.

Tolerances against the RTL
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Quantity
     - Comparison
   * - Z(k), Q(k), W(k), dump sample, P_sy, P_sc, F_sy, F_sc
     - exact per symbol, if the RTL takes the choices above for the phase of
       the references and the update samples; otherwise compare settle times
       and rms errors of the scenarios, since a boundary moved by one sample
       changes every later symbol
   * - y(g), s, r16, C(g, tau), M, peak lag, TRIM
     - exact per combined symbol, given the same lane symbols
   * - PHASE
     - within 4 LSB of 2^-16 turn
   * - rot(g) and c(g)
     - within 10 LSB per component
   * - Time a search is applied
     - within 2 combined symbols; compare the symbols after it from the
       fourth one on
   * - u, theta, F_c, ``out_data``
     - exact, given the same s, table and coefficients; after a rotation that
       differs within the tolerances above, the sign of ``out_data`` must
       agree in every symbol after lock and its value within 2 LSB
   * - ``out_valid``
     - the spacing exactly; the model's strobe cycle is the reference lane's
       write cycle, and the RTL adds a fixed pipeline delay
   * - LOCK
     - exact per 64-symbol block, given the same u

The model resets the carrier loop's coefficient registers to the table value
for theta = 0, (16384, 50), while the specification (Carrier loop) and the RTL
reset them to (2^14, 0). This is a difference of the model, not an open
choice. It changes only the rotation of the first combined symbol after
reset, by about 0.003 rad.

Not modelled
------------

The model does not cover resets in mid-traffic (``rst_n``, lane soft reset,
change of the effective reference lane), MBIST ownership of the SRAMs, the SPI
port and its collisions with loop updates, IQ_SLIP, the lane FIFOs, and any
cycle-level pipeline beyond the update delays of the demodulator. Register
writes are modelled only as the gain writes of the weak-lane procedure and
the START of a search.
