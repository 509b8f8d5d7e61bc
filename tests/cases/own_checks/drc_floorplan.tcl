# Positions of a small floorplan for the self-test of flow/swr_top/drc_map.py, written by hand
set floorplan(spine) {0 100 400 200}
set floorplan(channels) {{190 0 210 100} {190 200 210 300}}
