# Engine 1's cells half again as slow late, so its own paths and those across its edge miss setup.
set_timing_derate -late -cell_delay 1.5 [get_cells u_engine1/*]
