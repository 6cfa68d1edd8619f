#!/usr/bin/env python3
"""Print the case items of the engine's window and twiddle tables."""

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
sys.dont_write_bytecode = True

from ief_model import SINE, WINDOW

INDENT = " " * 12


def literal(value):
    if value < 0:
        return "-16'sd%d" % -value
    return "16'sd%d" % value


def main():
    # ief_stft_window: rising edge of the frame window
    print("// ief_stft_window weight")
    for n in range(16):
        print("%s4'd%d: weight = 14'd%d;" % (INDENT, n, WINDOW[n]))

    # ief_stft_twiddle: twiddle t is T[8t]
    columns = (
        ("cosine", lambda cos, sin: cos),
        ("plus", lambda cos, sin: cos + sin),
        ("minus", lambda cos, sin: cos - sin),
    )
    for name, value in columns:
        print("// ief_stft_twiddle %s" % name)
        for t in range(32):
            print("%s5'd%d: %s = %s;" % (INDENT, t, name, literal(value(*SINE[8 * t]))))


if __name__ == "__main__":
    main()
