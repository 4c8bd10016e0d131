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
