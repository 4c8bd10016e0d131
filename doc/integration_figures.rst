.. Generated from run R13, commit 589a3b1 by: DAU_RUN="run R13, commit 589a3b1" DAU_DB=build/flow/results/ihp-sg13g2/dau/eco/6_final.odb DAU_SPEF_DIR=build/flow/signoff-final/parasitics python3 scripts/integration_figures.py

Outline
~~~~~~~

.. list-table:: Outline (run R13, commit 589a3b1)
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

.. list-table:: Signal pins by edge and layer, 745 in all (run R13, commit 589a3b1)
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
     - 46.62
     - 593.46
     - 0.84
   * - west
     - Metal3
     - ``mbox_*``
     - 68
     - 354.06
     - 585.90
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
     - 122.40
     - 254.88
     - 0.96
   * - east
     - Metal3
     - ``tapb_*``
     - 108
     - 46.62
     - 591.78
     - 0.84
   * - east
     - Metal3
     - ``dom_*``
     - 64
     - 451.50
     - 524.58
     - 0.84
   * - south
     - Metal2
     - ``scan_in*``, ``scan_out*``
     - 18
     - 2.40
     - 435.36
     - 0.96
   * - south
     - Metal2
     - ``ring_in_*``, ``ring_out_*``
     - 18
     - 34.08
     - 85.92
     - 0.96
   * - south
     - Metal2
     - ``core_clk``, ``ring_clk``
     - 2
     - 63.84
     - 90.72
     - 26.88
   * - south
     - Metal2
     - ``core_rst_n``, ``ring_rst_n``
     - 2
     - 91.68
     - 92.64
     - 0.96
   * - south
     - Metal2
     - ``test_mode``, ``scan_en``
     - 2
     - 93.60
     - 96.48
     - 2.88

Supply pins
~~~~~~~~~~~

.. list-table:: Supply straps over the full die height (run R13, commit 589a3b1)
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

.. list-table:: Clock insertion at the registers, ns (run R13, commit 589a3b1)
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
     - 5,389
     - 1.151
     - 2.175
     - 2.901
     - 1.751
     - 844, -0.322 to -0.019
   * - ``core_clk``
     - typical (1.20 V, 25 C)
     - 5,389
     - 0.739
     - 1.383
     - 1.827
     - 1.088
     - 844, -0.201 to -0.012
   * - ``core_clk``
     - fast (1.32 V, -40 C)
     - 5,389
     - 0.513
     - 0.931
     - 1.233
     - 0.721
     - 844, -0.134 to -0.009
   * - ``ring_clk``
     - slow (1.08 V, 125 C)
     - 64
     - 0.749
     - 0.873
     - 0.919
     - 0.171
     - 33, -0.120 to +0.047
   * - ``ring_clk``
     - typical (1.20 V, 25 C)
     - 64
     - 0.471
     - 0.550
     - 0.579
     - 0.109
     - 33, -0.077 to +0.029
   * - ``ring_clk``
     - fast (1.32 V, -40 C)
     - 64
     - 0.322
     - 0.372
     - 0.391
     - 0.069
     - 33, -0.049 to +0.018

.. list-table:: SRAM clock pins (A_CLK), arrival and, in brackets, lead on the mean register arrival, ns (run R13, commit 589a3b1)
   :header-rows: 1

   * - SRAM
     - slow
     - typical
     - fast
   * - ``u_mem_n``
     - 1.869 (0.306)
     - 1.208 (0.174)
     - 0.828 (0.103)
   * - ``u_mem_r2``
     - 1.873 (0.302)
     - 1.212 (0.171)
     - 0.832 (0.098)
   * - ``u_mem_s``
     - 1.898 (0.278)
     - 1.227 (0.156)
     - 0.842 (0.088)
   * - ``u_mem_t0``
     - 1.597 (0.578)
     - 1.028 (0.355)
     - 0.704 (0.227)
   * - ``u_mem_t1``
     - 1.591 (0.585)
     - 1.022 (0.361)
     - 0.698 (0.233)
   * - ``u_mem_x``
     - 1.869 (0.306)
     - 1.208 (0.175)
     - 0.829 (0.102)

Scan chains
~~~~~~~~~~~

.. list-table:: Scan chains as stitched, 5,449 flops of 5,449 scan flops (run R13, commit 589a3b1)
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
     - 673
     - ``scan_en``, ``test_mode``
     - no
   * - 2
     - ``scan_in[2]``
     - ``scan_out[2]``
     - ``core_clk``
     - 674
     - ``scan_en``, ``test_mode``
     - no
   * - 3
     - ``scan_in[3]``
     - ``scan_out[3]``
     - ``core_clk``
     - 673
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
