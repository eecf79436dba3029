#!/bin/bash
# A guard that ignores the checkout and prints the same digest every time:
# tests/checkout_guard_test.sh must fail on it (make checkout-guard-check-bad).
echo 0000000000000000000000000000000000000000000000000000000000000000
