# Board, derates and port electrical

# Apply on-chip variation on every cell and wire
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# The analog pads have one delay for every corner, as a cell with only a typical view, which takes 10%
set analog_pads [get_cells -filter "ref_name == sg13g2_IOPadAnalog" *]
set_timing_derate -early -cell_delay 0.90 $analog_pads
set_timing_derate -late -cell_delay 1.10 $analog_pads

# Drive every input from a board buffer
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]

# Load every output with the board trace and receiver
set_load 10.0 [all_outputs]
