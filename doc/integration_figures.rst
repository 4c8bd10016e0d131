.. Generated from run R14, commit c1c7459 by: DAU_RUN="run R14, commit c1c7459" DAU_DB=/var/cache/dau-R14-build/flow/results/ihp-sg13g2/dau/eco/6_final.odb DAU_SPEF_DIR=/var/cache/dau-R14-build/flow/signoff-final/parasitics python3 scripts/integration_figures.py

Outline
~~~~~~~

.. list-table:: Outline (run R14, commit c1c7459)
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

.. list-table:: Signal pins by edge and layer, 745 in all (run R14, commit c1c7459)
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
     - 44.10
     - 594.30
     - 0.84
   * - west
     - Metal3
     - ``mbox_*``
     - 68
     - 359.94
     - 592.62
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
     - 124.32
     - 257.76
     - 0.96
   * - east
     - Metal3
     - ``tapb_*``
     - 108
     - 43.26
     - 585.90
     - 0.84
   * - east
     - Metal3
     - ``dom_*``
     - 64
     - 482.58
     - 559.02
     - 0.84
   * - south
     - Metal2
     - ``scan_in*``, ``scan_out*``
     - 18
     - 2.40
     - 403.68
     - 0.96
   * - south
     - Metal2
     - ``core_clk``, ``ring_clk``
     - 2
     - 68.64
     - 115.68
     - 47.04
   * - south
     - Metal2
     - ``ring_in_*``, ``ring_out_*``
     - 18
     - 90.72
     - 139.68
     - 0.96
   * - south
     - Metal2
     - ``core_rst_n``, ``ring_rst_n``
     - 2
     - 102.24
     - 118.56
     - 16.32
   * - south
     - Metal2
     - ``test_mode``, ``scan_en``
     - 2
     - 104.16
     - 106.08
     - 1.92

Supply pins
~~~~~~~~~~~

.. list-table:: Supply straps over the full die height (run R14, commit c1c7459)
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

.. list-table:: Clock insertion at the registers, ns (run R14, commit c1c7459)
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
     - 5,390
     - 1.164
     - 2.161
     - 3.009
     - 1.845
     - 844, -0.316 to -0.007
   * - ``core_clk``
     - typical (1.20 V, 25 C)
     - 5,390
     - 0.743
     - 1.374
     - 1.890
     - 1.146
     - 844, -0.181 to +0.008
   * - ``core_clk``
     - fast (1.32 V, -40 C)
     - 5,390
     - 0.511
     - 0.925
     - 1.268
     - 0.756
     - 844, -0.125 to +0.015
   * - ``ring_clk``
     - slow (1.08 V, 125 C)
     - 64
     - 0.698
     - 0.870
     - 0.920
     - 0.222
     - 33, -0.166 to +0.050
   * - ``ring_clk``
     - typical (1.20 V, 25 C)
     - 64
     - 0.439
     - 0.546
     - 0.578
     - 0.139
     - 33, -0.104 to +0.032
   * - ``ring_clk``
     - fast (1.32 V, -40 C)
     - 64
     - 0.302
     - 0.369
     - 0.389
     - 0.087
     - 33, -0.065 to +0.020

.. list-table:: SRAM clock pins (A_CLK), arrival and, in brackets, lead on the mean register arrival, ns (run R14, commit c1c7459)
   :header-rows: 1

   * - SRAM
     - slow
     - typical
     - fast
   * - ``u_mem_n``
     - 1.845 (0.317)
     - 1.193 (0.181)
     - 0.818 (0.107)
   * - ``u_mem_r2``
     - 1.907 (0.255)
     - 1.232 (0.142)
     - 0.846 (0.079)
   * - ``u_mem_s``
     - 1.905 (0.256)
     - 1.231 (0.143)
     - 0.845 (0.080)
   * - ``u_mem_t0``
     - 1.593 (0.569)
     - 1.028 (0.346)
     - 0.703 (0.223)
   * - ``u_mem_t1``
     - 1.592 (0.570)
     - 1.027 (0.347)
     - 0.702 (0.224)
   * - ``u_mem_x``
     - 1.828 (0.333)
     - 1.180 (0.193)
     - 0.809 (0.116)

Scan chains
~~~~~~~~~~~

.. list-table:: Scan chains as stitched, 5,450 flops of 5,450 scan flops (run R14, commit c1c7459)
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
     - 673
     - ``scan_en``, ``test_mode``
     - no
   * - 1
     - ``scan_in[1]``
     - ``scan_out[1]``
     - ``core_clk``
     - 674
     - ``scan_en``, ``test_mode``
     - no
   * - 2
     - ``scan_in[2]``
     - ``scan_out[2]``
     - ``core_clk``
     - 673
     - ``scan_en``, ``test_mode``
     - no
   * - 3
     - ``scan_in[3]``
     - ``scan_out[3]``
     - ``core_clk``
     - 674
     - ``scan_en``, ``test_mode``
     - no
   * - 4
     - ``scan_in[4]``
     - ``scan_out[4]``
     - ``core_clk``
     - 673
     - ``scan_en``, ``test_mode``
     - no
   * - 5
     - ``scan_in[5]``
     - ``scan_out[5]``
     - ``core_clk``
     - 674
     - ``scan_en``, ``test_mode``
     - no
   * - 6
     - ``scan_in[6]``
     - ``scan_out[6]``
     - ``core_clk``
     - 673
     - ``scan_en``, ``test_mode``
     - no
   * - 7
     - ``scan_in[7]``
     - ``scan_out[7]``
     - ``core_clk``
     - 674
     - ``scan_en``, ``test_mode``
     - no
   * - 8
     - ``scan_in[8]``
     - ``scan_out[8]``
     - ``ring_clk``
     - 62
     - ``scan_en``, ``test_mode``
     - no
