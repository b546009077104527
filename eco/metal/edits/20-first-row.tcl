# FIELD START CARRIED PAST A ROW WITHOUT OUTPUT
# line_sof takes pix_sof | (line_sof & chroma_first) at a line start, behind its clock gate as before.
set line_sof [metal::register u_core.u_hscale.line_sof]
set chroma_first [metal::register u_core.u_hscale.u_phase_chroma.first]
set place [metal::middle $line_sof $line_sof $chroma_first]
metal::gate a21oi $place metal_line_sof_n A1 [metal::q u_core.u_hscale.line_sof] \
  A2 [metal::q u_core.u_hscale.u_phase_chroma.first] B1 [metal::net_of $line_sof D]
metal::gate inv $place metal_line_sof_next A metal_line_sof_n
metal::connect [$line_sof getName] D metal_line_sof_next
