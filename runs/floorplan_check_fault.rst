.. ===========================================================================
.. floorplan_check_fault.rst : floorplan check on a deliberately faulty tile
.. ===========================================================================

=====================================
Run: Floorplan Check on a Faulty Tile
=====================================

``scripts/floorplan_fault.tcl`` copies the placed tile, moves ``evt_valid``
from the north edge to the west edge on M4 and opens the scan input of one
flop. ``scripts/check_floorplan.tcl`` was then run on the copy to show that
it fails on a bad input. CI repeats this on every landing.

.. code-block:: text

   DATABASE=.../3_place.odb FAULTY=/tmp/faulty.odb openroad -exit scripts/floorplan_fault.tcl
   opened the scan input of config_address\[0\]$_DFF_P_
   LEVEL=proj_tile DATABASE=/tmp/faulty.odb openroad -exit scripts/check_floorplan.tcl

   outline     94.9 x 86.0 um, utilisation 57.5% of the free core
   keep-outs   0 areas, 0 cells inside
   FAIL port evt_valid is on west M4, not north M5
   pins        268 ports, 1 off their edge or layer
   macros      0 checked, 0 tiles
   FAIL chain 5 breaks after 36 flops (0 scan inputs follow)
   FAIL chains hold 3809 of 4528 scan flops
   chains      6 chains, 3809 of 4528 scan flops
   layers      signals up to M5, supply on M1 M2 M5
   floorplan check: 3 failures

The script exited with 1. On the unmodified database the same script printed
``floorplan check passed`` and exited with 0. Both faults were found, and the
open scan input also shows as 719 flops missing from the chains.
