# Engine 2's cells, its clock tree among them, half again as slow late, which pushes its sinks past the band.
set_timing_derate -late -cell_delay 1.5 [get_cells u_engine2/*]
