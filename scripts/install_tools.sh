#!/usr/bin/env bash
# Tool installation
set -euo pipefail

# List each command with the Debian package that provides it
declare -A package=(
    [make]=make
    [git]=git
    [python3]=python3
    [tclsh]=tcl
    [yosys]=yosys
    [openroad]=openroad
    [verilator]=verilator
    [iverilog]=iverilog
    [klayout]=klayout
    [sha256sum]=coreutils
)

# Install the missing ones
missing=()
for command in "${!package[@]}"; do
    if command -v "$command" >/dev/null 2>&1; then
        echo "found $command: $(command -v "$command")"
    else
        echo "missing $command"
        missing+=("${package[$command]}")
    fi
done
if [ "${#missing[@]}" -gt 0 ]; then
    echo "installing ${missing[*]}"
    apt-get update -q
    DEBIAN_FRONTEND=noninteractive apt-get install -y -q "${missing[@]}"
fi

# Check the sign-off command, which the project needs but cannot install
if ! command -v signoff >/dev/null 2>&1; then
    echo "error: the sign-off command 'signoff' is not installed" >&2
    exit 1
fi

# Check the process kit
if [ ! -d "${PDK_ROOT:-/opt/pdk}/ihp-sg13g2" ]; then
    echo "error: IHP SG13G2 not found under PDK_ROOT" >&2
    exit 1
fi
echo "tools ready"
