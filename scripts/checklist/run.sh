#!/usr/bin/env bash
# Checklist figures

set -u -o pipefail

usage() {
  echo "usage: $0 [--before-spares] DATABASE.odb [SIGNOFF_FOLDER]" >&2
  echo "  SIGNOFF_FOLDER holds report.json and ir/ of a whole sign-off run on DATABASE" >&2
  echo "  (default build/signoff/hydrangea)" >&2
  exit 2
}

spare_option=()
if [ "${1:-}" = "--before-spares" ]; then
  spare_option=(--before-spares)
  shift
fi
[ $# -ge 1 ] && [ $# -le 2 ] || usage
database=$1
signoff_folder=${2:-build/signoff/hydrangea}
here=$(dirname "$0")
misses=()

# Run one check and keep its verdict
check() {
  local name=$1
  shift
  echo "== $name"
  if ! "$@"; then
    misses+=("$name")
  fi
  echo
}

# The specification's utilization counts the synthesized cells as
# synthesized, so UTILIZATION_DB can name the scan-replaced database from
# before placement repair (with --before-spares).
check utilization openroad -no_init -python -exit "$here/utilization.py" "${UTILIZATION_DB:-$database}" "${spare_option[@]}"
check decap openroad -no_init -python -exit "$here/decap.py" "$database"
check spares openroad -no_init -python -exit "$here/spares.py" "$database"
check electromigration openroad -no_init -python -exit "$here/electromigration.py" "$database" "$signoff_folder/ir"
check ir_restated "${PYTHON_EXE:-python3}" "$here/ir_restated.py" "$signoff_folder"

if [ ${#misses[@]} -gt 0 ]; then
  echo "Checklist: ${#misses[@]} of 5 miss their targets: ${misses[*]}"
  exit 1
fi
echo "Checklist: all 5 meet their targets"
