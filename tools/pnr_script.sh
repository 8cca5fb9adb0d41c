#!/bin/bash
# Router session on one Tcl script, for scripts run outside make
# Arguments: SCRIPT
set -euo pipefail
exec "${OPENROAD_EXE:-/usr/local/bin/laypnr}" -exit -no_init -no_splash -threads "${PNR_THREADS:-4}" "$@"
