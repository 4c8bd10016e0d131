.. Generated from run R18, commit 767ae01 by: DAU_RUN="run R18, commit 767ae01" DAU_DB=build/flow/results/ihp-sg13g2/dau/eco/6_final.odb DAU_SPEF_DIR=build/flow/signoff-final/parasitics python3 scripts/integration_figures.py

Outline
~~~~~~~

.. list-table:: Outline (run R18, commit 767ae01)
   :header-rows: 1

   * - Item
     - Lower left (um)
     - Width (um)
     - Height (um)
     - Area (um2)
   * - die
     - 0.00, 0.00
     - 1,729.44
     - 1,152.90
     - 1,993,871
   * - core
     - 20.16, 22.68
     - 1,689.12
     - 1,107.54
     - 1,870,768

Signal pins
~~~~~~~~~~~

Positions run along the edge from its south or west end, measured at pin centres.

.. list-table:: Signal pins by edge and layer, 745 in all (run R18, commit 767ae01)
   :header-rows: 1

   * - Edge
     - Layer
     - Ports
     - Pins
     - From (um)
     - To (um)
     - Closest pitch (um)
   * - west
     - Metal3
     - ``dapb_*``
     - 108
     - 52.50
     - 632.94
     - 0.84
   * - west
     - Metal3
     - ``mbox_*``
     - 68
     - 386.82
     - 596.82
     - 0.84
   * - north
     - Metal2
     - ``fuse_*``
     - 321
     - 111.84
     - 451.68
     - 0.96
   * - north
     - Metal2
     - ``trng_*``
     - 34
     - 113.76
     - 259.68
     - 0.96
   * - east
     - Metal3
     - ``tapb_*``
     - 108
     - 53.34
     - 630.42
     - 0.84
   * - east
     - Metal3
     - ``dom_*``
     - 64
     - 527.94
     - 595.14
     - 0.84
   * - south
     - Metal2
     - ``scan_in*``, ``scan_out*``
     - 18
     - 2.40
     - 167.52
     - 0.96
   * - south
     - Metal2
     - ``ring_in_*``, ``ring_out_*``
     - 18
     - 47.52
     - 71.52
     - 0.96
   * - south
     - Metal2
     - ``core_clk``, ``ring_clk``
     - 2
     - 72.48
     - 194.40
     - 121.92
   * - south
     - Metal2
     - ``core_rst_n``, ``ring_rst_n``
     - 2
     - 153.12
     - 169.44
     - 16.32
   * - south
     - Metal2
     - ``test_mode``, ``scan_en``
     - 2
     - 155.04
     - 156.96
     - 1.92

Supply pins
~~~~~~~~~~~

.. list-table:: Supply straps over the full die height (run R18, commit 767ae01)
   :header-rows: 1

   * - Net
     - Layer
     - Straps
     - Width (um)
     - Pitch (um)
     - First at x (um)
     - Last at x (um)
   * - ``VDD``
     - TopMetal1
     - 23
     - 2.20
     - 75.60
     - 38.86
     - 1,702.06
   * - ``VSS``
     - TopMetal1
     - 23
     - 2.20
     - 75.60
     - 32.66
     - 1,695.86

Clock insertion
~~~~~~~~~~~~~~~

Arrivals are in ``func`` mode, counted from the clock pin with no driving cell on it, and taken midway between the early and the late arrival (5% derates) at each register's clock pin. Port registers are those that launch or capture a path from or to a data port, and their spread is given against the mean.

.. list-table:: Clock insertion at the registers, ns (run R18, commit 767ae01)
   :header-rows: 1

   * - Clock
     - Corner
     - Registers
     - Min
     - Mean
     - Max
     - Skew
     - Port registers
   * - ``core_clk``
     - slow (1.08 V, 125 C)
     - 5,472
     - 1.449
     - 2.002
     - 2.716
     - 1.268
     - 844, -0.261 to +0.071
   * - ``core_clk``
     - typical (1.20 V, 25 C)
     - 5,472
     - 0.926
     - 1.270
     - 1.722
     - 0.796
     - 844, -0.163 to +0.042
   * - ``core_clk``
     - fast (1.32 V, -40 C)
     - 5,472
     - 0.633
     - 0.851
     - 1.166
     - 0.533
     - 844, -0.106 to +0.038
   * - ``ring_clk``
     - slow (1.08 V, 125 C)
     - 64
     - 0.783
     - 0.890
     - 0.935
     - 0.152
     - 33, -0.106 to +0.045
   * - ``ring_clk``
     - typical (1.20 V, 25 C)
     - 64
     - 0.494
     - 0.559
     - 0.586
     - 0.092
     - 33, -0.064 to +0.027
   * - ``ring_clk``
     - fast (1.32 V, -40 C)
     - 64
     - 0.338
     - 0.377
     - 0.392
     - 0.055
     - 33, -0.038 to +0.016

.. list-table:: SRAM clock pins (A_CLK), arrival and, in brackets, lead on the mean register arrival, ns (run R18, commit 767ae01)
   :header-rows: 1

   * - SRAM
     - slow
     - typical
     - fast
   * - ``u_mem_n``
     - 1.731 (0.270)
     - 1.118 (0.151)
     - 0.766 (0.085)
   * - ``u_mem_r2``
     - 1.726 (0.275)
     - 1.111 (0.158)
     - 0.757 (0.094)
   * - ``u_mem_s``
     - 1.644 (0.358)
     - 1.066 (0.204)
     - 0.733 (0.118)
   * - ``u_mem_t0``
     - 1.439 (0.563)
     - 0.926 (0.344)
     - 0.629 (0.222)
   * - ``u_mem_t1``
     - 1.436 (0.566)
     - 0.922 (0.348)
     - 0.625 (0.226)
   * - ``u_mem_x``
     - 1.690 (0.312)
     - 1.087 (0.182)
     - 0.739 (0.112)

Scan chains
~~~~~~~~~~~

.. list-table:: Scan chains as stitched, 5,532 flops of 5,532 scan flops (run R18, commit 767ae01)
   :header-rows: 1

   * - Chain
     - In
     - Out
     - Clock
     - Flops
     - Shift enable from
     - Inverting
   * - 0
     - ``scan_in[0]``
     - ``scan_out[0]``
     - ``core_clk``
     - 683
     - ``scan_en``, ``test_mode``
     - no
   * - 1
     - ``scan_in[1]``
     - ``scan_out[1]``
     - ``core_clk``
     - 684
     - ``scan_en``, ``test_mode``
     - no
   * - 2
     - ``scan_in[2]``
     - ``scan_out[2]``
     - ``core_clk``
     - 684
     - ``scan_en``, ``test_mode``
     - no
   * - 3
     - ``scan_in[3]``
     - ``scan_out[3]``
     - ``core_clk``
     - 684
     - ``scan_en``, ``test_mode``
     - no
   * - 4
     - ``scan_in[4]``
     - ``scan_out[4]``
     - ``core_clk``
     - 683
     - ``scan_en``, ``test_mode``
     - no
   * - 5
     - ``scan_in[5]``
     - ``scan_out[5]``
     - ``core_clk``
     - 684
     - ``scan_en``, ``test_mode``
     - no
   * - 6
     - ``scan_in[6]``
     - ``scan_out[6]``
     - ``core_clk``
     - 684
     - ``scan_en``, ``test_mode``
     - no
   * - 7
     - ``scan_in[7]``
     - ``scan_out[7]``
     - ``core_clk``
     - 684
     - ``scan_en``, ``test_mode``
     - no
   * - 8
     - ``scan_in[8]``
     - ``scan_out[8]``
     - ``ring_clk``
     - 62
     - ``scan_en``, ``test_mode``
     - no
