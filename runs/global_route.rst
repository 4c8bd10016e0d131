Global routing across the SRAM stack
====================================

The three-element placement did not route globally. Each attempt ran the
router's 30 extra iterations without removing the overflow, and was stopped
there rather than taken to detailed routing.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Layer adjustments (Metal2 to Metal5)
     - Floorplan and pins
     - Overflow items after 5 iterations (vertical, horizontal)
     - Summed overflow after 5 iterations
   * - 1
     - 0.65, 0.50, 0.15, 0.15
     - plan, no fences, north and south pins along the whole edge
     - 2,216, 295
     - 5,167
   * - 2
     - 0.40, 0.30, 0.10, 0.10
     - as 1
     - 2,393, 106
     - 5,210
   * - 3
     - 0.40, 0.30, 0.10, 0.10
     - wrapper fences and strip blockages
     - 2,877, 388
     - 4,551
   * - 4
     - 0.40, 0.30, 0.10, 0.10
     - as 3, north and south pins west of the stack
     - 1,777, 318
     - 2,719
   * - 5
     - 0.40, 0.30, 0.10, 0.10
     - as 4, wrapper channels 60 um
     - 1,974, 69
     - 2,459

The congestion reports gave the cause. Every vertical item had no capacity at
all, and they lay in the rows of the macros, which block Metal1 to Metal4::

    violation type: Vertical congestion
        srcs: net:u_mailbox/_0459_ net:u_mem_s/net19208
        comment: capacity:0 usage:2 overflow:2
        bbox = (684.0000, 835.2000) - (691.2000, 842.4000) on Layer -

Diagnosis
---------

Lighter layer adjustments changed nothing (attempt 2), so the overflow was
not a shortage of tracks but nets that had no legal way around the stack.
In attempts 1 and 2 the placer had spread band logic and clock buffers into
the wrapper channels and the strips, and the wrappers' capture registers had
drifted into the band, so their nets ended on both sides of a macro. Fencing
each wrapper into the channel that its SRAM pins face and blocking the strips
(attempt 3) removed those, and showed the larger remainder. The pin placer
had spread the north pins (``fuse_key_digest``, ``fuse_device_id``,
``trng_*``, 355 in all) and the south pins along the whole edge, above and
below the stack. Counted by net, ``fuse_key_digest`` alone made 1,084 of the
vertical items in attempt 3.

Fix
---

* ``flow/floorplan.tcl`` fences the cells of ``u_mem_s``, ``u_mem_n``,
  ``u_mem_x`` and ``u_mem_r2`` (333 each, capture registers and ties) into
  their channels as exclusive regions, and places hard blockages over the
  strips above and below the stack.
* ``flow/pins.tcl`` finds the stack and keeps the north and south pins west of
  it, over the corner that holds the hash unit and the ring node.
* ``flow/grt_layers.tcl`` (``PRE_GLOBAL_ROUTE_TCL``) sets 0.40, 0.30, 0.10 and
  0.10 for routing only. Placement keeps the values of ``flow/fastroute.tcl``.

What remains
------------

After attempt 4 every vertical item still had no capacity, and the nets were
now the wrappers' own buses: ``u_mem_n/dout`` (262 items), ``u_mem_s/dout``
(94), ``mem_addr`` (90), ``host_rdata`` (69) and ``u_mem_r2/dout`` (63). The
registered read data of the outer macros, and the address and write data into
them, must leave a channel of 30 um sideways along the 784 um stack, and the
router found too few horizontal tracks at the channel mouths, or so it
seemed. Attempt 5 widened each channel to 60 um (``DAU_CHANNEL``), which
shortened the band to 415.7 um. The overflow fell only from 2,719 to 2,459,
with the same nets (``u_mem_n/dout`` 200 items, ``mem_rdata`` 157,
``u_mem_s/dout`` 128, ``mem_addr`` 102), while the placed WNS went from
-1.62 to -2.08 ns in the denser band. The channel width is therefore not the
cause, and the setting is back at the specification's 30 um.

The open question is why the router keeps these buses over the macros instead
of taking them round the stack ends, where the corner regions have free
vertical capacity. The next attempts are, in this order: route the outer
macros' buses with guides or a higher congestion effort, and the plan's
fallback of turning ``u_mem_s`` and ``u_mem_r2`` into the corners with their
pins toward the band.
