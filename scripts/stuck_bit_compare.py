#!/usr/bin/env python3
# Stuck operand bit of a signed less-than comparison

import argparse
import sys


def signed(value, width):
    return value - (1 << width) if value & (1 << (width - 1)) else value


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--width", type=int, required=True, help="bits of the signed operand")
    parser.add_argument("--less-than", type=int, required=True, help="the constant that the operand is compared with")
    parser.add_argument("--bit", type=int, required=True, help="the operand bit that is stuck")
    parser.add_argument("--stuck", type=int, choices=(0, 1), required=True)
    parser.add_argument("--expect-fail", action="store_true", help="pass only if the check fails")
    parser.add_argument("--because", help="with --expect-fail, text that the failure must contain")
    arguments = parser.parse_args()
    if not 0 <= arguments.bit < arguments.width:
        print(f"stuck_bit_compare: FAIL: bit {arguments.bit} is outside a {arguments.width}-bit operand")
        return 1

    # Compare every operand value with and without the stuck bit
    print(f"stuck_bit_compare: operand < {arguments.less_than} over all {1 << arguments.width} values of "
          f"{arguments.width} bits, bit {arguments.bit} stuck at {arguments.stuck}")
    differ = []
    for code in range(1 << arguments.width):
        stuck_code = code | (1 << arguments.bit) if arguments.stuck else code & ~(1 << arguments.bit)
        value = signed(code, arguments.width)
        stuck_value = signed(stuck_code, arguments.width)
        if (value < arguments.less_than) != (stuck_value < arguments.less_than):
            differ.append(value)

    # Report the verdict
    if differ:
        message = (f"stuck_bit_compare: FAIL: the result changes at {len(differ)} operand values, "
                   f"from {min(differ)} to {max(differ)}")
    else:
        message = "stuck_bit_compare: PASS: the result is the same at every operand value"
    print(message)
    failed = bool(differ)
    if arguments.expect_fail:
        reason = not arguments.because or arguments.because in message
        print("stuck_bit_compare: the case was expected to fail" +
              (f" with '{arguments.because}'" if arguments.because else "") + ", and " +
              ("did" if failed and reason else "did not"))
        return 0 if failed and reason else 1
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
