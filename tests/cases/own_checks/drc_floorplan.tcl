# Positions of a small floorplan for the self-test of flow/swr_top/drc_map.py, written by hand
set floorplan(spine) {0 100 400 200}
set floorplan(channels) {{190 0 210 100} {190 200 210 300}}
set floorplan(tm1_pitch) 74.57
set floorplan(tm1_offset) 68.42
set floorplan(strap_width) 2.2
set floorplan(strap_spacing) 5
