Hand-off views
==============

The views of ``dau_top`` are written from the final routed database, the
one that the ECO stage leaves (``build/flow/results/ihp-sg13g2/dau/eco``).
You build them with ``make views``, which writes them into ``build/views/``
and then checks the abstract and both timing models.

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``dau_top.gds``
     - full layout, SRAMs included
   * - ``dau_top.lef``
     - abstract with the outline, pins and blockages
   * - ``dau_top.v``
     - final netlist, scan inserted
   * - ``dau_top_slow.lib``, ``dau_top_fast.lib``
     - timing models in ``func`` mode at the slow corner (1.08 V, 125 C) and
       the fast corner (1.32 V, -40 C)
   * - ``dau_top_slow.spef``, ``dau_top_fast.spef``
     - sign-off's extracted parasitics at the two corners
   * - ``dau_func.sdc``, ``dau_shift.sdc``
     - the block's constraints for ``func`` and ``shift``

The LEF, Liberty, netlist and SDC files begin with a comment line that names
``make views`` and the last commit that changed their sources (the RTL, the
constraints, the flow and the Makefile), so that a later commit of records
or of the views themselves rebuilds them unchanged. A rebuild from the same
database gives the same files. The SPEF files keep the extractor's own header, with the
commit written in its ``*DATE`` line in place of the time of extraction, and the GDS is
written again by ``scripts/gds_no_dates.py`` with the stream writer's dates set to zero, so
that their SHA-256 sums repeat as well: the routed designs of runs D and F are the same
database, and their GDS files differed only in those dates (the copies without dates have
the same sum). The GDS that sign-off checks is the flow's own, with its dates; the view holds
the same cells and shapes.

How the views are made
----------------------

``make views`` first has the sign-off command extract the final database
(``signoff run signoff/dau.toml --only parasitics``), so that the timing
models and the SPEF files use the same parasitics as sign-off. The SDC views
are the files in ``constraints/`` with one change: the clock ports have no
driving cell. The chip's clock tree drives those pins, so a driving cell
there would add a delay to the block's insertion that does not exist in the
chip. Data inputs keep ``sg13g2_buf_2``, as the port budgets assume.

Each timing model is written by ``write_timing_model`` in an OpenROAD session
that has loaded only its own corner. With both corners loaded, the fast model
takes the slow corner's clock-to-output. The parasitics are read after the
constraints, because parasitics that are reduced while the output loads are
set keep those loads, and the model would then count the load twice.

Timing models
-------------

Every arc carries the block's clock insertion:

.. list-table::
   :header-rows: 1

   * - Arc
     - Value
   * - setup and hold at an input
     - scalar, counted from the clock pin, so the insertion is subtracted
       (the setup values are negative)
   * - clock to output
     - table over the load, counted from the clock pin, insertion included
   * - ``min_clock_tree_path``, ``max_clock_tree_path`` on each clock pin
     - earliest and latest clock latency to the registers and SRAMs

The models hold neither clock uncertainty nor the 5% derates, so you apply
your own at the chip level. Time the chip with propagated clocks. With an
ideal clock, OpenSTA takes ``max_clock_tree_path`` off the clock-to-output
arcs, and the port budgets no longer hold.

Each output has one clock-to-output table, from its latest path, and a timer
uses it for hold as well. The earliest path can be much shorter. At the slow
corner the earliest flat path to ``trng_ready`` is 1.78 ns shorter than the
model (0.67 ns at the fast corner). Hold checks at the chip on paths from the
block's outputs therefore need their own margin, or flat timing. The load axis of the clock-to-output tables is
the total load on the block's output driver. Each output pin's
``capacitance`` is the wire inside the block, which your timer adds to the
load that it sees at the pin.

Abstract
--------

The abstract has every signal pin on the edge given in :doc:`integration`,
on the layer that the flow's pin placer uses for that edge:

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Layer
   * - west
     - ``mbox_*``, ``dapb_*``
     - Metal3
   * - east
     - ``tapb_*``, ``dom_*``
     - Metal3
   * - north
     - ``trng_*``, ``fuse_*``
     - Metal2
   * - south
     - ``ring_*``, clocks, resets, ``test_mode``, ``scan_*``
     - Metal2

``VDD`` and ``VSS`` are the vertical TopMetal1 straps. Metal1 to Metal5 are
blocked over the whole outline. TopMetal1 is blocked everywhere except within
1.64 um (its minimum spacing) of a supply strap, so that you can drop
TopVia2 onto the straps from TopMetal2. Nothing is drawn on TopMetal2.

Checks
------

``scripts/check_abstract.tcl`` reads the abstract and, when it is given the
netlist too, compares the pins with the module's ports:

.. code-block:: sh

   tclsh scripts/check_abstract.tcl build/views/dau_top.lef build/views/dau_top.v

It fails on a line that it does not understand, a pin off its edge or layer,
an opening in a blockage, a blockage over a supply pin, and any shape on
TopMetal2. ``tests/cases/views/bad_abstract.lef`` holds one of each.

``scripts/check_liberty_arcs.tcl`` compares every arc of one model with flat
timing of the final database, read with the same corner's sign-off
parasitics and the view's ``func`` constraints, without derates and
uncertainty:

.. code-block:: sh

   DAU_CORNER=slow DAU_VIEWS=build/views \
   DAU_DB=build/flow/results/ihp-sg13g2/dau/eco/6_final.odb \
   openroad -no_init -exit scripts/check_liberty_arcs.tcl

An arc fails when it differs from flat timing by more than 5% or 20 ps,
whichever is larger. The check also fails on an arc that only one side has,
on an arc type or a line that it does not understand, and on a missing file.
Clock-to-output is read from the table at the output pin's capacitance plus
the load in the SDC. ``tests/cases/views/plant_liberty.tcl`` writes a model
with a setup value moved by 0.25 ns and one hold arc dropped, on which the
check fails. Output transition tables are not compared.

On the final database of run e3-k, both models passed. The largest
differences were 7.2 ps (slow) and 8.0 ps (fast), both on clock-to-output.
Setup, hold and clock-tree arcs agreed to 0.1 ps.
