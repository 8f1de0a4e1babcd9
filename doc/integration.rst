Integration notes
=================

These notes are for the chip team that places ``chk_top`` in the offload chip. The ports and registers are given in doc/interface.rst and the function in doc/plan.rst.

Views
-----

``make signoff`` builds every level from a clean checkout and leaves the hand-off views under ``build/``:

.. list-table::
   :header-rows: 1

   * - View
     - Lane (``chk_lane``)
     - Top (``chk_top``)
   * - Layout
     - ``build/lane/final.gds``
     - ``build/top/final.gds``, with the four lanes merged
   * - Placed and routed design
     - ``build/lane/final.def``
     - ``build/top/final.def``
   * - Abstract and timing views
     - ``build/lane/views/chk_lane.lef`` and one Liberty file for each corner (SS, TT, FF)
     - made by the same stage for the top when the chip needs them
   * - Netlist
     - ``build/lane/synth.v`` (synthesis) and the final netlist written by sign-off
     - ``build/top/synth.v`` and the final netlist
   * - Constraints
     - constraints/chk_lane_{func,bist,shift}.sdc
     - constraints/chk_top_{func,bist,shift}.sdc

The memories are the kit's ``fakeram_256x64`` and ``fakeregfile_128x64``, whose timing views are typical only. Every timing figure that passes through them is an estimate, and the constraints derate them by 10%.

Placement in the chip
---------------------

The strip is about 4:1, east to west, with the host DMA to the north and the fingerprint cluster to the south. The ingress ports ``s0_axis_*`` to ``s3_axis_*`` and ``clk``, ``rst_n`` sit at the middle of the north edge, the descriptor port ``m_axis_*`` at the middle of the south edge, and the ring, reset and test ports on the west edge. The port budgets are 0.320 ns on the ingress ports, 0.400 ns on the descriptor port and 5 ns on the ring, each counted from the mean clock arrival at the registers. Every port is driven by a ``BUFx4_ASAP7_75t_L`` and loaded with 10 fF in the constraints.

``sN_axis_tready`` depends on ``sN_axis_tlast`` in the same cycle (the file-end throttle). The DMA must not make ``tlast`` depend on ``tready``.

Supplies are VDD and VSS. The top's grid reaches M9, whose straps are the supply pins, and expects bumps on a 50 um pitch. The static drop is budgeted at 1.8% in the top and 0.7% in each lane, per rail.

Clocks, resets and test controls
--------------------------------

``clk`` runs at 1.125 GHz and ``ring_clk`` at 100 MHz, asynchronously. Both resets are asynchronous at the ports and synchronised inside. ``rst_n`` must stay low for at least 64 ``clk`` cycles and 4 ``ring_clk`` cycles, and ``ring_rst_n`` for at least 8 ``ring_clk`` cycles and 16 ``clk`` cycles.

``test_mode``, ``mbist_mode`` and ``scan_en`` are static in each mode and change only while both resets are asserted. To leave scan, lower ``scan_en``, give each clock four edges, lower ``test_mode``, then hold each reset for its minimum length. In scan shift both clocks run at 5 ns. There are 48 chains: ``scan_in[10l+c]`` to ``scan_out[10l+c]`` are lane l's chains (c = 9 on ``ring_clk``, the others on ``clk``), and bits 40 to 47 are the top's (47 on ``ring_clk``). No chain is longer than 307 flops.

Memory BIST runs with ``mbist_mode`` at 1. A ring write of 1 to ``BIST_CTRL`` starts March C- on all 36 macros at once, which takes 2,566 cycles. The result is read from ``BIST_STATUS``, ``BIST_FAIL_LO`` and ``BIST_FAIL_HI``. BIST leaves zeros in the gear tables, so software writes them again before traffic.

Bring-up
--------

After reset the gear tables hold no defined contents. Software writes all 256 entries, best with the broadcast address 15, two ring writes an entry (``GEAR_STAGE``, then ``GEAR[i]``), then sets the sizes and masks if the defaults (2,048, 8,192 and 65,536 bytes) do not suit. ``MIN_SIZE`` and ``MAX_SIZE`` must be at least 9, and at least 64 for the latency bound of 16 cycles.
