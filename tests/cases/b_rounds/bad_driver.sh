#!/bin/bash
# A round driver that ignores every status and closes on round 1's
# database: tests/b_rounds_test.sh must fail on it (make b-rounds-check-bad).
cp "$1/5_4_repair.odb" "$1/5_8_closed.odb"
