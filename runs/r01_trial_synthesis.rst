Trial synthesis of the full RTL
===============================

The first synthesis of the whole chip (LAGS = 4, the flow's first recipe:
``abc -D 10000`` with its default script, no Booth recoding) was run on the
working tree just before the correlator landed in commit 3051ced. It counted
78,485 cells and 1.253 mm2 of cell area, against the plan's estimate of about
33,600 cells.

.. list-table::
   :header-rows: 1

   * - Unit
     - Copies
     - Cells
     - Area (um2)
   * - ``lf_demod`` with ``lf_mult16``
     - 4
     - 29,379
     - 405,964
   * - ``lf_correlator``, ``lf_corr_lag``, ``lf_corr_mult``, ``lf_cordic``
     - 1, 4, 4, 1
     - 22,784
     - 407,021
   * - ``lf_carrier_loop`` with ``lf_sine_table``
     - 1
     - 11,544
     - 137,411
   * - ``lf_combiner`` with ``lf_mult_signed``
     - 1
     - 6,158
     - 101,853
   * - ``lf_regfile``
     - 1
     - 2,556
     - 52,786
   * - lane ports, FIFOs, buffers, collars, SRAM wrappers
     - 4
     - 5,190
     - 129,437
   * - the rest (SPI, MBIST, clocks, output port, synchronizers)
     - 1
     - 874
     - 18,732

The estimate missed because the plan counted about 5,500 flip-flops and the
arithmetic of the specification needs about 10,600: each demodulator holds
658 (three complex 24-bit integrators, two 32-bit NCOs, their frequency terms
and the multiplier pipeline), and the correlator's 46-bit complex
accumulators alone are 1,472 at LAGS = 4. Multipliers are most of the rest.

LAGS was then set from the counts, with Booth multipliers and mapping for
delay (the recipe of r03):

.. list-table::
   :header-rows: 1

   * - LAGS
     - Cells
     - Area (um2)
   * - 4
     - 81,602
     - 1,198,149
   * - 2
     - 74,588
     - 1,082,286

LAGS = 2 comes nearest the planned 32,000 cells and is the setting in
``lf_pkg``. Both counts lie below the size limit of 1.5 times 64,000 logic
cells. The planned size is not reached; it stands as an open item.
