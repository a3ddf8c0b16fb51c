"""Writes the microcode package, the schedule ROM and the reciprocal seed tables."""

import os
import sys

from . import ucode
from .ucode import Word

COMMAND = "python3 -m model.generate"
ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


def translation_program(pipes):
    # preliminary schedule: H = T, the mapping of an empty tile under the identity pose
    constants = [1 << 20, 1 << 13, 0, 0]
    setup = [Word(), Word()]
    for index, word in enumerate(setup):
        for port in range(2):
            word["wr_en"][port] = 1
            word["wr_addr"][port] = 28 + 2 * index + port
            word["wr_src"][port] = ucode.WR_INPUT
            word["wr_in"][port] = ucode.IN_CONST + 2 * index + port
    ii = 16
    loop = [Word() for _ in range(ii)]
    for port, (address, source) in enumerate([(0, ucode.IN_TX), (1, ucode.IN_TY)]):
        loop[0]["wr_en"][port] = 1
        loop[0]["wr_addr"][port] = address
        loop[0]["wr_src"][port] = ucode.WR_INPUT
        loop[0]["wr_in"][port] = source
    products = [(2, 0, 29), (5, 1, 29), (0, 28, 30), (4, 28, 30), (1, 31, 31), (3, 31, 31),
                (6, 31, 31), (7, 31, 31)]
    for offset, (entry, left, right) in enumerate(products):
        issue = loop[1 + offset]
        issue["rd_en"][0] = issue["rd_en"][1] = 1
        issue["rd_addr"][0] = left
        issue["rd_addr"][1] = right
        issue["mac_en"][0] = 1
        issue["a_sel"][0] = ucode.SEL_PORT
        issue["b_sel"][0] = ucode.SEL_PORT + 1
        capture = loop[7 + offset]
        capture["out_en"][0] = 1
        capture["out_idx"][0] = entry
        capture["out_src"][0] = ucode.SEL_PIPE
    return ucode.Program(pipes, ii, 1, loop, setup, constants)


def write(path, text):
    full = os.path.join(ROOT, path)
    with open(full, "w") as handle:
        handle.write(text)
    print(f"wrote {path}")


def main():
    programs = {pipes: translation_program(pipes) for pipes in (1, 2, 3)}
    write("rtl/rpu_solve_ucode_pkg.sv", ucode.package_text(programs, COMMAND))
    write("rtl/rpu_solve_ucode.sv", ucode.rom_text(programs, COMMAND))
    write("rtl/rpu_recip_seed.sv", ucode.recip_seed_text(COMMAND))
    write("rtl/rpu_warp_seed.sv", ucode.warp_seed_text(COMMAND))
    return 0


if __name__ == "__main__":
    sys.exit(main())
