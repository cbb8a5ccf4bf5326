First placement
===============

The first placed run (commit b95a369's flow on the RTL of 7f32563, core
1,905 um, die 2,650 um, the buffered area recipe
``+strash;dch;map -B 0.9;topo;stime -c;buffer -c;upsize -c;dnsize -c``)
reached placement with no global-route overflow but missed two targets.

.. code-block:: text

   Design area 2561741 um^2 71% utilization.
   scan chains: 1309 1308 1161 1161 1122 1122 1060 1059
   out_data[6] (output)   0.70   5.21   -4.51 (VIOLATED)

Utilization was 72.4% over the core less the monitor corner, against 52%.
The synthesized netlist had 103,185 cells.

The chains were 24% apart because group 0 held the correlator's 1,728
control flip-flops beside a whole lane, and the scan script took a lane clock
mux's group from the mux's name instead of tracing its test input. The units
were reassigned to groups in ``lf_pkg`` by flip-flop count, and the script
now traces the mux's test input to its gate.

The out_data paths read -4.5 ns because at placement the master clock is
ideal, so out_clk's delay chain and pad count zero while the data path
carries the full 10 pF pad delay. By the budget in the specification they
leave about 0.6 ns once the clock tree exists; the first run after the tree
measures them. The core clock group met with +1.30 ns.

Global route, with the congestion report:

.. code-block:: text

   Metal2   1099801   271459   24.68%   0 / 0 / 0
   Metal3   1377653   259821   18.86%   0 / 0 / 0
   Total    4944857   581168   11.75%   0 / 0 / 0
