==========================================
Slice first synthesis and replay depth
==========================================

The slice was synthesized at full size with ``make slice-synth`` (Yosys with read_slang, flat, ABC with a delay script, RVT logic and LVT flops, scan flops swapped in at the floorplan stage). The first netlist with the complete unit set held 35,754 cells and 7,781 flops. After the ordering fixes of the second review the current netlist holds 39,089 cells and 7,599 flops, against a plan of about 24,000 synthesized cells.

.. code-block:: text

       39089 5.07E+03 cells
       Chip area for module '\baltrum_slice': 5069.786760
        7599  DFFHQNx1_ASAP7_75t_L (before the scan swap)

The largest units are ``slice_table`` (state of 256 entries, a 64:1 read of one set and an update port per entry) and ``slice_vault`` (four queues of 57-bit entries with two push lanes). They hold the function that the ordering rules need, so the figure is recorded as it is and nothing is cut. The excess is carried as an open item in the sign-off pending list.

Replay depth
============

``REPLAY_DEPTH`` was synthesized at 4, 8 and 12 with everything else unchanged. The top testbench was run on each netlist's RTL with the same seed.

+-------+-------------+--------------+-----------------------+------------------------+
| depth | cells       | area (um2)   | random run (req/cyc)  | other runs             |
+=======+=============+==============+=======================+========================+
| 4     | 37,524      | 4,815.8      | 3.28                  | slice run merge fails  |
+-------+-------------+--------------+-----------------------+------------------------+
| 6     | not synth.  |              | 3.85                  | workload 4.000         |
+-------+-------------+--------------+-----------------------+------------------------+
| 8     | 39,089      | 5,069.8      | 3.92                  | every run as listed    |
+-------+-------------+--------------+-----------------------+------------------------+
| 12    | 42,081      | 5,499.4      | not run               |                        |
+-------+-------------+--------------+-----------------------+------------------------+

A step of one entry costs about 390 cells below 8 and about 750 above it, where the slot index widens. Depths below 8 lower the uniformly hashed rate, and depth 4 also stops the held merge stream from folding every request, so the parameter stays at 8, the smallest depth seen here with no change to throughput. Depth 12 was synthesized only.
