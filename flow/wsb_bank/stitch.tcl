# Two scan chains, west and east, ordered by the first placement
scan_stitch {scan_in[0] scan_in[1]} {scan_out[0] scan_out[1]} 5.0 *.meta*
