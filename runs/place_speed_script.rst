Speed script and registered digest compare
==========================================

Two placements of the same three-element RTL were compared with one timing
script (slow corner, ideal clocks, ``constraints/dau_func.sdc``, placement
parasitics from the platform's ``setRC.tcl``), to choose ABC's script for
the block. Each was run to ``3_place.odb`` in a build folder of its own.

The first speed-script run showed a path that neither script can fix. It
started at the input port ``fuse_key_digest[226]`` (2.6 ns input delay) and
ran through the 256-bit compare of the key digest into
``u_seq/response_status``::

    u_seq/response_status[1]$_DFFE_PN0P_/D (sg13g2_sdfrbpq_1)    6.69    8.29   -1.60 (VIOLATED)

The compare is now registered by 32-bit word in ``dau_seq`` and the verdict
is taken one cycle later (``STATE_KEY_DECIDE``), which costs one cycle of a
``LOAD_KEY`` and nothing else. The 1,024-bit smoke session
(``tests/unit/top/run.sh``) passed after the change.

.. list-table::
   :header-rows: 1

   * - Run
     - ABC script
     - Logic cells
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Worst endpoint
   * - speed, before the compare fix
     - speed (``ABC_AREA = 0``)
     - 33,865
     - -1.60
     - -16.76
     - -0.40
     - ``u_seq/response_status``
   * - speed, after the compare fix
     - speed
     - 33,865
     - -0.74
     - -10.98
     - -0.36
     - ``u_hash/u_sha256/chain[0]``
   * - area, after the compare fix
     - area (``ABC_AREA = 1``)
     - 36,082
     - -0.70
     - -7.69
     - -0.36
     - ``u_hash/u_sha256/a``

Both scripts leave the array's carry loop with slack at three elements, and
both are limited by the same SHA-256 paths. The worst of them starts at the
round controller's ``state`` register, spends about 2.5 ns decoding it into
the operand selects of the ``sum`` adder, and then 4.4 ns in the carry-save
stage and adder. That is an RTL matter, and the round's operand selects are
being moved into registers computed a cycle early.

The speed script was kept (``flow/config.mk``), because it gives 2,200 fewer
logic cells, nearer the planned 29,000, at the same slack. The hold figures
are before any hold repair.

Later trials on the SHA-256 round
---------------------------------

After the operand selects were registered, the default flow (run e3-d) still
missed in the round's ``a`` and ``e`` adds, by 1.62 ns at placement and
1.49 ns after the clock tree. Two further trials decided nothing to keep:

.. list-table::
   :header-rows: 1

   * - Trial
     - Result
   * - ``ABC_CLOCK_PERIOD_IN_PS`` lowered from 7300 to 5000 and to 4000
       (``make cts`` in build folders of their own)
     - The netlist came out identical (33,938 logic cells, placed WNS
       -1.622 ns, TNS -31.23 ns), because the speed script's mapping steps
       take no delay target.
   * - Each round split over two cycles, with the carry-save vectors
       registered between them (scratch copy of ``dau_sha256.sv``)
     - Unit bench and all eleven bench runs passed once the bench's fixed
       1,500-cycle wait for a challenge was raised, but the pre-layout slack
       of ``a`` stayed at +1.26 ns against +1.27 ns, for 227 more flops and
       NONCE commands of 1,680 cycles against 965. It was not placed, and not
       adopted.
