# SRAM input checks
# The SRAM views are typical-only, with every setup and hold constraint a flat
# 50 ps. Each check is raised by 10% (5 ps), the same share as the extra derate
# on the SRAM delays. A hold check is an early check, so its factor is an
# early derate above 1.
set sram_cells [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_64x64 */fakeram*_256x*}]
set_timing_derate -late 1.10 -cell_check $sram_cells
set_timing_derate -early 1.10 -cell_check $sram_cells
