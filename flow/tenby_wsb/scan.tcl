# Scan flops and clock-gate test enables, before placement
scan_swap scan_en {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} SDFHx%s_ASAP7_75t_%s
scan_connect_gates scan_en ICG* SE
