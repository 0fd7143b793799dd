#!/bin/bash
# ============================================================================
# require.sh
# Tools and Python modules that a check needs
# ============================================================================

# Usage: require.sh CHECK [--tool COMMAND]... [--module NAME]...
# Exits 1, naming every missing item, so that a check stops before its
# long steps rather than after them.

set -u

check=$1
shift
python=${PYTHON:-python3}
missing=()

while [ $# -gt 0 ]; do
  case $1 in
    --tool)
      command -v "$2" > /dev/null 2>&1 || missing+=("tool $2")
      shift 2 ;;
    --module)
      "$python" -c "import $2" > /dev/null 2>&1 || missing+=("Python module $2 for $python")
      shift 2 ;;
    *)
      echo "$check: FAIL: unknown argument $1"
      exit 1 ;;
  esac
done

if ! command -v "$python" > /dev/null 2>&1; then
  missing+=("Python $python")
fi

if [ ${#missing[@]} -gt 0 ]; then
  for item in "${missing[@]}"; do
    echo "$check: FAIL: missing $item (make deps installs what the checks use)"
  done
  exit 1
fi
