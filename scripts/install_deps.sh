#!/bin/bash
# ============================================================================
# install_deps.sh
# System packages and Python modules that make uses
# ============================================================================

# Usage: install_deps.sh
# Installs the system packages that the build and the checks call, then
# the Python modules of requirements.txt for $PYTHON, and checks both.
# The layout, simulation and sign-off tools themselves are the machine's.

set -u
cd "$(dirname "$0")/.."

python=${PYTHON:-python3}
export DEBIAN_FRONTEND=noninteractive

# System packages
packages="make python3 coreutils findutils grep sed gawk gzip time"
if command -v apt-get > /dev/null 2>&1 && [ "$(id -u)" -eq 0 ]; then
  if ! { apt-get update -qq && apt-get install -y -qq $packages; } > build-deps.log 2>&1; then
    tail -5 build-deps.log
    echo "deps: FAIL: system packages"
    exit 1
  fi
  rm -f build-deps.log
else
  echo "deps: not root or no apt-get, so the system packages are only checked"
fi

# Python modules
modules=$(sed -n 's/^\([A-Za-z_][A-Za-z0-9_]*\).*/\1/p' requirements.txt)
wanted=()
for module in $modules; do
  "$python" -c "import $module" > /dev/null 2>&1 || wanted+=("$module")
done

if [ ${#wanted[@]} -gt 0 ]; then
  prefix=$("$python" -c 'import sys; print(sys.prefix)')
  if [ "$prefix" = /usr ] && command -v apt-get > /dev/null 2>&1 && [ "$(id -u)" -eq 0 ]; then
    # The system's Python takes Debian's packages, not pip's
    apt-get install -y -qq $(printf 'python3-%s ' "${wanted[@]}") > build-deps.log 2>&1
  else
    "$python" -m pip install --quiet --disable-pip-version-check -r requirements.txt > build-deps.log 2>&1
  fi
  status=$?
  [ $status -eq 0 ] || tail -5 build-deps.log
  rm -f build-deps.log
fi

# Everything there
bash scripts/require.sh deps --module numpy --module matplotlib \
  --tool make --tool gawk --tool gzip --tool time || exit 1
echo "deps: PASS ($python)"
