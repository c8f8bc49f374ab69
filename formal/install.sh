#!/bin/sh
# Install the model checker
set -e

if command -v rumur >/dev/null 2>&1; then
    echo "rumur found: $(command -v rumur)"
    exit 0
fi

echo "installing rumur with apt-get"
apt-get update
apt-get install -y rumur
command -v rumur
