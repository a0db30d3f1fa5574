#!/usr/bin/env bash
# Packages of the build and its checks
set -u
cd "$(dirname "$0")/.."

# Python interpreters that the make files run, python3 unless set
read -r -a pythons <<< "${SETUP_PYTHONS:-python3}"

# Python modules and the packages that hold them
modules=(numpy:numpy matplotlib:matplotlib klayout.db:klayout klayout.lay:klayout)

# Commands and the Debian packages that hold them
commands=(tclsh:tcl klayout:klayout rsync:rsync g++:g++ gzip:gzip awk:mawk)

check_only=0
[ "${1:-}" = "--check" ] && check_only=1

if [ "$check_only" -eq 0 ]; then

  # Install the missing Python packages into each interpreter
  for python in "${pythons[@]}"; do
    packages=()
    for pair in "${modules[@]}"; do
      "$python" -c "import ${pair%%:*}" 2> /dev/null || packages+=("${pair#*:}")
    done
    if [ "${#packages[@]}" -gt 0 ]; then
      packages=($(printf '%s\n' "${packages[@]}" | sort -u))
      echo "setup: installing ${packages[*]} into $python"
      "$python" -m pip install --quiet "${packages[@]}" || echo "setup: pip could not install ${packages[*]}"
    fi
  done

  # Install the missing Debian packages
  debian=()
  for pair in "${commands[@]}"; do
    command -v "${pair%%:*}" > /dev/null || debian+=("${pair#*:}")
  done
  if [ "${#debian[@]}" -gt 0 ]; then
    echo "setup: installing ${debian[*]} from Debian"
    apt-get update -qq && apt-get install -y -qq "${debian[@]}" || echo "setup: apt-get could not install ${debian[*]}"
  fi
fi

# Check every interpreter, module and command
missing=()
for python in "${pythons[@]}"; do
  if ! command -v "$python" > /dev/null; then
    missing+=("Python interpreter $python")
    continue
  fi
  # The power ratios read TOML with the standard library of Python 3.11
  "$python" -c 'import sys; sys.exit(sys.version_info < (3, 11))' \
    || missing+=("Python 3.11 or later as $python (it is $("$python" -V 2>&1))")
  declare -A reported=()
  for pair in "${modules[@]}"; do
    [ -n "${reported[${pair#*:}]:-}" ] && continue
    if ! "$python" -c "import ${pair%%:*}" 2> /dev/null; then
      missing+=("Python package ${pair#*:} in $python (import ${pair%%:*} fails)")
      reported[${pair#*:}]=1
    fi
  done
  unset reported
done

for pair in "${commands[@]}"; do
  command -v "${pair%%:*}" > /dev/null || missing+=("command ${pair%%:*} (Debian package ${pair#*:})")
done
command -v signoff > /dev/null || missing+=("the sign-off command signoff")

# Check the tool layer's commands and the open flow
if ! tool_report=$(make --no-print-directory -s check-tools 2>&1); then
  while read -r line; do
    [[ -n "$line" && ! "$line" =~ ^make(\[[0-9]+\])?: ]] && missing+=("$line")
  done <<< "$tool_report"
fi

if [ "${#missing[@]}" -gt 0 ]; then
  printf 'setup: missing %s\n' "${missing[@]}"
  echo "setup: FAILED, ${#missing[@]} missing; make setup installs the Python and Debian packages"
  exit 1
fi
echo "setup: every package and command is present (${pythons[*]})"
