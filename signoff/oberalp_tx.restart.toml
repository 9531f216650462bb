# Goals and faults of the restart revision, in every outline

# A fresh codeword's first lane word after the restart's access, at most 18 cycles by the specification
[[goal]]
figure = "bench_restart_first_word_cycles"
max = 18

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "nets_rerouted"

# Faults
# A restart that leaves one of the fields uncleared must fail the testbench. Each patch plants it in
# the frozen RTL or in the restart patch, and the patched copy is made again.
[[fault]]
patch = "tests/faults/restart_residue.patch"
build = "make restart-src"
fails = "bench"

[[fault]]
patch = "tests/faults/restart_parity.patch"
build = "make restart-src"
fails = "bench"

[[fault]]
patch = "tests/faults/restart_marker.patch"
build = "make restart-src"
fails = "bench"
