#!/usr/bin/env bash
# four-state simulation: compiles and runs the arguments at once, and exits non-zero on $error or a failed assertion
set -euo pipefail
exec poppy sim --threads "${SIM_THREADS:-4}" --build-threads "${SIM_THREADS:-4}" "$@"
