Partition power grid stall
==========================

The first floorplan of ``mpe_agg`` stopped in the power-grid step. The step had run 28 minutes at 14 GB
when it was stopped by hand; its log ended at the second of two grid insertions:

.. code-block:: text

   [INFO PDN-0001] Inserting grid: banks - g_bank\[3\].u_bank/u_ram
   Power: 48 M6 straps on VSS
   Power: 48 M6 straps on VDD
   [INFO PDN-0001] Inserting grid: core

Cause: the partition's M6 straps (one track wide, on the two tracks of each three that the partition owns)
and their pins were drawn by our own script inside ``PDN_TCL``. The flow's power-grid step calls
``pdngen`` again after that script, so the grid was built a second time with our straps already in the
block, and the second build did not finish.

Fix: the straps moved to their own script, run after the flow's grid (``POST_PDN_TCL``). The next floorplan
ran the power-grid step in 23 seconds (580 MB).
