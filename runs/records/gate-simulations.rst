======================
Gate-level simulations
======================

The gate-level simulations run the partitions' netlists with zero delay in
the simulator, with the kit's combinational cell models and the project's own
models of the scan flops, the clock gate and the macros. ``make scan-shift``,
``make four-state`` and ``make gate-workload`` take the netlists from
``BANK_NETLIST``, ``QM_NETLIST`` and ``TOP_NETLIST``, which default to the
final netlists. ``GATE_STAGE=placed`` selects the placed ones. The commands
and options are in ``tools/gate.mk``.

The top's netlist did not exist when these runs were made, so every top-level
run below used the top's RTL with the partitions' netlists in place of their
RTL. No run here covers the top's own gates.

Netlists
========

The runs were made at commit 12ac979.

.. list-table::
   :header-rows: 1

   * - Level
     - Netlist
     - Stage
     - RTL
   * - ``mmu_bank``
     - ``3_place.v`` of the bank flow
     - placed
     - commit e1edcb2
   * - ``mmu_qm``
     - ``build/flow/mmu_qm/final.v``
     - final
     - commit 46d2651 (unchanged since)
   * - ``suir_mmu``
     - RTL in place of the netlist
     -
     - commit 12ac979

Scan shift
==========

The tracer follows each chain from ``scan_in[k]`` through the SI pins of the
SDFH flops, the buffers and inverters between them and the partitions'
chains, to a ``scan_out`` pin. It fails when a chain breaks or forks, when a
flop is on no chain or on two, when an SE pin is not driven from
``scan_en``, or when a chain mixes clocks. The simulation then shifts 256
random bits through every chain at once with ``scan_en`` and ``test_mode``
at 1, from unknown flop contents, and compares each output bit with the bit
sent one chain length earlier, inverted where the chain has an odd number of
inversions.

.. list-table::
   :header-rows: 1

   * - Level
     - Flops
     - Chain lengths (0 to 3)
     - Inverting
     - Result
     - Run time
     - Memory
   * - ``mmu_bank`` (placed)
     - 3,100
     - 775, 775, 775, 775
     - all
     - pass
     - 0.3 s
     - 131 MB
   * - ``mmu_qm`` (final)
     - 12,674
     - 3,169, 3,169, 3,169, 3,167
     - all
     - pass
     - 1.5 s
     - 328 MB

Every flop of a chain inverts, because SDFHx1 has only QN, and the chains
hold no inverter, so each chain of odd length inverts. The bank's clock-tree
netlist (written from ``4_cts.odb`` of an earlier bank run, 2,580 flops)
also passed, so the flop models hold up behind a clock tree in zero delay.

The check failed on two copies of the earlier placed bank netlist (2,580
flops), each changed with ``tests/gate/break_chain.py`` at flops 100 and 300
of chain 1:

.. list-table::
   :header-rows: 1

   * - Copy
     - Tracer
     - Simulation with the intact netlist's chain table
   * - SI of ``u_read_path.select_data[59]`` tied low
     - ``chain from scan_in[1] is broken after
       \u_read_path.select_data[31]$_DFF_P_ (299 flops)``
     - chain 1: 135 of 256 bits wrong, ``SCAN SHIFT FAIL``
   * - SI nets of ``u_link_memory.queue_value[15][8]`` and
       ``u_read_path.select_data[59]`` swapped
     - ``200 of 2580 flops are on no chain``
     - chain 1: 117 of 256 bits wrong, ``SCAN SHIFT FAIL``

The simulation column was run with ``SCAN_TABLE`` set to the table of the
intact netlist, which skips the tracer, to show that the simulation fails by
itself.

Four-state run
==============

The top-level testbench runs ``+test=workload +seed=1`` in four states, from
unknown registers and memories, with a monitor bound into ``suir_mmu``. The
monitor samples the control outputs in the middle of every cycle once the
reset of their domain has been seen released at a clock edge: ``wrN_credit``,
``deqN_grant``, ``outN_valid``, ``outN_eop``, ``outN_error`` and
``qstat_nonempty`` on ``clk``, and ``ring_out_valid`` and ``ring_out_data``
on ``ring_clk``. It fails on any X or Z, and also when the run ends before
2,000 cycles or without writes, requests, grants, presented cells, credits
and a ring frame. The testbench's own checks stay on.

.. list-table::
   :header-rows: 1

   * - Design
     - Result
     - Traffic in 2,000 cycles
     - Run time
     - Memory
   * - top RTL, placed bank and final QM netlists (``--no-assert``)
     - pass, no unknown sample
     - 3,432 writes, 2,445 cells out, 1 ring frame
     - 2.3 s
     - 488 MB
   * - RTL (``make four-state-rtl``)
     - pass, no unknown sample
     - the same
     - 0.5 s
     - 294 MB

The RTL top's assertions were left out because they fire at 0.5 ns, during
the reset, in ``top_crossbar.sv``. The check failed on a copy of
``suir_mmu.sv`` with ``out0_error`` assigned ``1'bx``: ``FOUR STATE FAIL:
2000 unknown samples``.

Workload on the netlists
========================

``make gate-workload`` builds the testbench with the netlists in Verilator
mode (``--x-initial unique --x-assign unique``), and runs ``+test=workload``
and ``+test=directed`` with ``+verilator+rand+reset+2`` and ``scan_en`` held
at 0.

.. list-table::
   :header-rows: 1

   * - Figure
     - RTL (``make bench-one``)
     - Top RTL, placed bank, final QM
   * - ``uniform_reads_per_cycle``
     - 1.729
     - 1.729
   * - ``latency_min_cycles``
     - 8
     - 8
   * - ``latency_max_cycles``
     - 8
     - 8
   * - ``directed_reads_per_cycle``
     - 2.000
     - 2.000
   * - ``directed_writes_per_cycle``
     - 2.000
     - 2.000

Both runs ended with ``BENCH PASS``. The build took 1.6 s and 0.9 GB, the
workload run 19 s and the directed run 18 s, each in about 0.2 GB.

Not run
=======

- Every run on the top's netlist, because neither its placed nor its final
  netlist existed: the top's scan shift with chain 4 on ``ring_clk``, the
  four-state run of the whole netlist and the workload figures on it.
- Every run on the bank's final netlist, which did not exist yet.
- A four-state failure on a netlist copy. The failure was shown on the RTL
  copy only.

Final netlists
==============

``make gate-simulations`` ran again on the final netlists of bank-final-3,
qm-final-3 and top-final-1 (built from commits d7e85d5, 0dd8127 and 0dd8127).
The top-level runs now use the top's own netlist.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - ``scan-shift-mmu_bank``
     - pass, 4 chains of 775 flops, 256 bits checked on each
   * - ``scan-shift-mmu_qm``
     - pass, 4 chains of 3,167 to 3,169 flops
   * - ``scan-shift-suir_mmu``
     - pass, the top's chains through the partitions' chains
   * - ``four-state``
     - pass, no control output unknown after reset over 2,000 cycles
   * - ``gate-workload``, workload
     - pass, 1.729 reads per cycle, latency 8 to 8 cycles
   * - ``gate-workload``, directed
     - pass, 2.000 reads and 2.000 writes per cycle

These runs have no cell delays, so they check the netlists' function, scan
order and reset, not their timing.

ECO revision (eco-gate-1)
=========================

``make eco-gate-simulations`` runs the four-state run and the workload on the
final netlists of the ECO revision: the ECO B top (eco-gc-1), the ECO A queue
manager and the bank of bank-final-14, with the testbench and reference model
of the patched copy under ``build/eco/eco``. Besides the workload and directed
runs of the base, it runs ``+test=conflict +seed=2``, which judges the turn of
same-bank conflicts. Run eco-gate-1, commit 0413d94, on the layouts of
ddeefbe:

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - ``four-state``
     - pass, no control output unknown after reset over 2,000 cycles
   * - workload
     - pass, 1.747 reads per cycle, latency 8 to 8 cycles, 583 same-bank
       conflicts judged
   * - directed
     - pass, 2.000 reads and 2.000 writes per cycle
   * - conflict
     - pass, 137 same-bank conflicts judged, 10 refusals of a replaying
       port beside a grant

The same testbench with the base top's final netlist in place of the ECO B
top (and the ECO A queue manager) failed in the four-state run, at cycle
600: a read port lost a same-bank conflict that was its turn to win. The
workload and conflict runs were not reached in that probe, since the
four-state run stops the target.
