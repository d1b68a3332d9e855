.. ===========================================================================
.. tile_signoff.rst : sign-off groups on the routed tile
.. ===========================================================================

===================================
Run: Routed Tile under Sign-off
===================================

1 Run
=====

The tile was taken from its placed database through the clock tree,
routing, fill and GDS by ``make tile-final`` (``base`` variant, 8 threads;
detailed routing ended with 0 violations), and its views were written by
``make tile-abstract``. ``signoff run signoff/proj_tile.toml`` then ran
group by group, each with its own ``--out`` folder: ``timing``,
``layout``, ``logic``, ``drc`` and ``lvs``. The ``--only rtl,equiv`` run
named ``nofsm`` read a tile synthesized without Yosys's state-machine
recoding, as a diagnosis of the ``rtl`` miss.

2 Results
=========

Each line below gives the group, the check, its verdict without the
effect of the pending rows that still stood for it, and the first line of
its items (the failing one for a miss).

.. code-block:: text

   timing  corners      pass  a typical corner is needed for power and clock slew
   timing  parasitics   pass  0 of 35060 loaded nets have no or partial parasitics (unrouted or open?)
   timing  slack        pass  0.03474 ns (at least 0), u_stepper.time_x[11]$_DFFE_PP_/QN to u_stepper.time_z[16]$_DFFE_PP_/D
   timing  clocks       pass  4717 clock pins
   timing  electrical   pass  0 pins over; worst _44726_/B 0.2752 ns (at most 0.32)
   timing  sdc          pass  holds at 3 corners
   timing  constrained  pass  0 cells or macros on signal nets have no Liberty view
   timing  exceptions   pass  0 of 2 exceptions have no reason (a comment of three words or more right above or after it, or -comment)
   layout  placement    pass  0 instances are not placed
   layout  grid         pass  0 kinds of supply net are missing
   layout  routing      pass  0 signal nets have a wire or pin wholly outside the die
   layout  power        pass  100 % (at least 95), of 124315 pins
   layout  ir           pass  0.14757 % (at most 1), 1.03 mV at clkbuf_2_1_0_clk_regs (38.664, 17.55)
   drc     drc          pass  0 wires, vias or pins of the database are missing from the GDS
   lvs     lvs          pass  0 wires, vias or pins of the database are missing from the GDS
   logic   size         pass  0 cell types with no Liberty and no [[macro]] entry
   logic   equiv        pass  the same port bits as the synthesised netlist
   logic   rtl          fail  243 of 4849 registers' next states differ from the RTL: u_setup.distance[10], u_setup.distance[11], u_setup.di
   logic   structure    pass  0 unlisted latches
   logic   crossings    pass  0 registers whose clock pin can switch and takes no clock of the SDC
   nofsm   equiv        pass  the same port bits as the synthesised netlist
   nofsm   rtl          pass  the same port bits as the RTL

Setup slack is +34.7 ps at SS and hold slack +3.0 ps at FF (+17.2 ps at
SS), with a clock latency of 350.9 ps, skew of 38.1 ps and a clock-pin
slew of 25.3 ps at the typical corner. Static IR drop is 0.148% against
the tile's share of 1.0%. The DRC deck ran 258 rules and reported no
violation beyond the stock markers (13,025).

3 Diagnosis
===========

The only miss of these groups is ``rtl``: 243 of 4,849 registers' next
states differ from the RTL, starting at ``u_setup.distance``. Yosys's
state-machine extraction recodes state registers, so the netlist's
registers no longer match the RTL's one to one. With recoding off, the
same check proved 4,850 of 4,852 registers and found no difference in 64
random runs of 20,000 cycles. The tile is being synthesized again that
way, which changes every later stage.

4 Not Run
=========

The ``function`` and ``project`` groups ran but are not judged here. The
whole configuration has not yet run in one go, and the routed
utilization (62.3%) and the weight pipeline's stage balance (140.4 ps)
are misses of the own checks (``own_checks.rst``).
