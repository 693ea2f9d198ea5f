#!/bin/bash
set -uo pipefail

usage="usage: simulate.sh [--gates] [--seed N] [--param NAME=VALUE]... FILELIST TOP LOG"

# OPTIONS
# Netlists run with the cells' specify blocks off, so timing checks raise no
# unknowns in a zero-delay run.
options=()
while [ $# -gt 3 ]; do
  case $1 in
    --gates) options+=(-nospecify); shift ;;
    --seed) options+=(--seed "$2"); shift 2 ;;
    --param) options+=(-G "$2"); shift 2 ;;
    *) echo "$usage" >&2; exit 2 ;;
  esac
done
[ $# -eq 3 ] || { echo "$usage" >&2; exit 2; }

# RUN
# Four states, every register unknown at the start. The exit status is 1 on
# an $error or a failed assertion.
"${POPPY:-poppy}" sim -f "$1" --top "$2" "${options[@]}" > "$3" 2>&1
