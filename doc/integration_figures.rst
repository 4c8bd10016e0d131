.. Generated from run R17, commit a56ddcb by: DAU_RUN="run R17, commit a56ddcb" DAU_DB=/var/cache/dau-R17/src/build/flow/results/ihp-sg13g2/dau/eco/6_final.odb DAU_SPEF_DIR=/var/cache/dau-R17/src/build/flow/signoff-final/parasitics python3 scripts/integration_figures.py

Outline
~~~~~~~

.. list-table:: Outline (run R17, commit a56ddcb)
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

.. list-table:: Signal pins by edge and layer, 745 in all (run R17, commit a56ddcb)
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
     - 50.82
     - 624.54
     - 0.84
   * - west
     - Metal3
     - ``mbox_*``
     - 68
     - 390.18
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
     - 50.82
     - 622.02
     - 0.84
   * - east
     - Metal3
     - ``dom_*``
     - 64
     - 529.62
     - 603.54
     - 0.84
   * - south
     - Metal2
     - ``scan_in*``, ``scan_out*``
     - 18
     - 2.40
     - 191.52
     - 0.96
   * - south
     - Metal2
     - ``core_clk``, ``ring_clk``
     - 2
     - 33.12
     - 55.20
     - 22.08
   * - south
     - Metal2
     - ``core_rst_n``, ``ring_rst_n``
     - 2
     - 42.72
     - 49.44
     - 6.72
   * - south
     - Metal2
     - ``test_mode``, ``scan_en``
     - 2
     - 43.68
     - 48.48
     - 4.80
   * - south
     - Metal2
     - ``ring_in_*``, ``ring_out_*``
     - 18
     - 88.80
     - 198.24
     - 0.96

Supply pins
~~~~~~~~~~~

.. list-table:: Supply straps over the full die height (run R17, commit a56ddcb)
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

.. list-table:: Clock insertion at the registers, ns (run R17, commit a56ddcb)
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
     - 1.567
     - 2.163
     - 2.681
     - 1.114
     - 844, -0.358 to -0.047
   * - ``core_clk``
     - typical (1.20 V, 25 C)
     - 5,472
     - 1.001
     - 1.375
     - 1.690
     - 0.688
     - 844, -0.229 to -0.028
   * - ``core_clk``
     - fast (1.32 V, -40 C)
     - 5,472
     - 0.685
     - 0.927
     - 1.145
     - 0.460
     - 844, -0.152 to -0.008
   * - ``ring_clk``
     - slow (1.08 V, 125 C)
     - 64
     - 0.792
     - 0.889
     - 0.930
     - 0.138
     - 33, -0.097 to +0.041
   * - ``ring_clk``
     - typical (1.20 V, 25 C)
     - 64
     - 0.498
     - 0.558
     - 0.583
     - 0.084
     - 33, -0.059 to +0.025
   * - ``ring_clk``
     - fast (1.32 V, -40 C)
     - 64
     - 0.339
     - 0.375
     - 0.390
     - 0.050
     - 33, -0.035 to +0.014

.. list-table:: SRAM clock pins (A_CLK), arrival and, in brackets, lead on the mean register arrival, ns (run R17, commit a56ddcb)
   :header-rows: 1

   * - SRAM
     - slow
     - typical
     - fast
   * - ``u_mem_n``
     - 1.834 (0.329)
     - 1.190 (0.185)
     - 0.819 (0.109)
   * - ``u_mem_r2``
     - 1.849 (0.313)
     - 1.194 (0.180)
     - 0.817 (0.110)
   * - ``u_mem_s``
     - 1.851 (0.312)
     - 1.217 (0.158)
     - 0.849 (0.078)
   * - ``u_mem_t0``
     - 1.575 (0.588)
     - 1.015 (0.360)
     - 0.693 (0.234)
   * - ``u_mem_t1``
     - 1.573 (0.590)
     - 1.013 (0.362)
     - 0.691 (0.236)
   * - ``u_mem_x``
     - 1.834 (0.328)
     - 1.186 (0.189)
     - 0.812 (0.116)

Scan chains
~~~~~~~~~~~

.. list-table:: Scan chains as stitched, 5,532 flops of 5,532 scan flops (run R17, commit a56ddcb)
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
