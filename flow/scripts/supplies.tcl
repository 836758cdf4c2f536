# Cells added by port buffering and timing-driven placement join the supply nets
global_connect
