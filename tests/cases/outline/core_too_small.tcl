# Outline with a small core

# Deliberate bad input for flow/outline.tcl (DAU_OUTLINE_CASE): the frozen outline
# shrunk to 85% of its height at 1.5:1, so that the standard cells need more than the
# placement density and the script must stop.
set die {0 0 1468.32 979.02}
set core {20.16 22.68 1448.16 956.34}
