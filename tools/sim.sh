#!/bin/sh
# ----------------------------------------------------------------------------
# sim.sh   Four-state simulation with Poppy, four threads
# ----------------------------------------------------------------------------

# Words: the simulator's own (-f FILES.f, --top TB, --seed N, -nospecify).
# Exit status is the simulator's: 1 on $error or a failed assertion.
exec poppy sim --threads 4 --build-threads 4 "$@"
