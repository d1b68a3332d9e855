.. ===========================================================================
.. runs.rst : table of the flow runs
.. ===========================================================================

==============
Runs of Record
==============

Each row is one run that decided something. Slack is at SS with 5% OCV,
30 ps setup uncertainty and placement parasitics on an ideal clock. Hold,
overflow and DRC are not measured before routing, and the areas are those
of placed cells and macros with the utilization of the core. Sources name
the commit, or for the first synthesis the hash over ``rtl/*.v``.

============= ============= =========== ====== ========== ==== ======== === ============= ========================
Level         Stage reached Sources     WNS ps TNS ps     Hold Overflow DRC Area um2      Record
============= ============= =========== ====== ========== ==== ======== === ============= ========================
proj_tile     synthesis     rtl f5f8958 n/a    n/a        n/a  n/a      n/a 4,288         ``synthesis_counts.rst``
top, 12 tiles synthesis     rtl f5f8958 n/a    n/a        n/a  n/a      n/a 42,515        ``synthesis_counts.rst``
proj_tile     placement     rtl 89f052f +49.4  0.0        n/a  n/a      n/a 4,587 (58%)   ``tile_placement.rst``
top, 10 tiles placement     rtl 89f052f -780.7 -480,665.8 n/a  n/a      n/a 127,684 (66%) ``top_placement.rst`` 
============= ============= =========== ====== ========== ==== ======== === ============= ========================
