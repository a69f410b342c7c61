#!/usr/bin/env bash
# Python packages of the project's scripts
#
# Installs what requirements.txt lists for python3, the interpreter that the
# scripts run under, when an import of it fails. Without pip it falls back on
# Debian's packages. Fails unless every import works afterwards.
set -uo pipefail
cd "$(dirname "$0")/.."

modules=(numpy matplotlib PIL)
packages_debian=(python3-numpy python3-matplotlib python3-pil)

missing() {
  local module gone=()
  for module in "${modules[@]}"; do
    python3 -c "import $module" 2>/dev/null || gone+=("$module")
  done
  echo "${gone[*]}"
}

# Check what is there
gone=$(missing)
if [ -z "$gone" ]; then
  echo "install_packages: numpy, matplotlib and PIL import in $(command -v python3)"
  exit 0
fi
echo "install_packages: missing $gone in $(command -v python3)"

# Install them with pip, else from Debian's packages
if python3 -m pip --version >/dev/null 2>&1; then
  python3 -m pip install --no-cache-dir --disable-pip-version-check -r requirements.txt ||
    python3 -m pip install --no-cache-dir --disable-pip-version-check --break-system-packages -r requirements.txt
elif command -v apt-get >/dev/null; then
  DEBIAN_FRONTEND=noninteractive apt-get update -q && DEBIAN_FRONTEND=noninteractive apt-get install -y -q "${packages_debian[@]}"
else
  echo "install_packages: neither pip nor apt-get is available"
fi

# Check again
gone=$(missing)
if [ -n "$gone" ]; then
  echo "install_packages: still missing $gone"
  echo "install_packages: FAIL"
  exit 1
fi
echo "install_packages: numpy, matplotlib and PIL import in $(command -v python3)"
