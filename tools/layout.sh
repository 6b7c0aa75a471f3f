#!/bin/sh
# ----------------------------------------------------------------------------
# layout.sh   One laypnr session on a Tcl script, four threads
# ----------------------------------------------------------------------------

# Words: SCRIPT.tcl. The session ends with the script's exit code.
exec /usr/local/bin/laypnr -threads 4 -no_init -exit "$@"
