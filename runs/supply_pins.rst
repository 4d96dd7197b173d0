Unconnected supply pins after scan stitching
============================================

The floorplan and scan check was extended to hold every cell's supply pins to their nets.
On the first placed layouts of both levels it failed:

::

  FAIL supply_pins            516 supply pins off their supply net scan_enable_0_0_buffer/VDD
                              scan_enable_0_0_buffer/VSS scan_enable_0_100_buffer/VDD ...

The scan stitch builds the scan-enable buffer tree and the chain-end repeaters after
global placement, which is after the flow's last supply connection, so the 258 new cells
had floating supply pins. The power-grid check of the flow did not see them, because it
judges the grid, not the cells on it. The stitch now ends with a supply connection of
every new cell, and the check is part of CI.
