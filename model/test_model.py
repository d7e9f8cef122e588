import pathlib
import sys
import unittest

HERE = pathlib.Path(__file__).resolve().parent
sys.path.insert(0, str(HERE))
sys.path.insert(0, str(HERE.parent / "tests" / "cases"))

import make_cases  # noqa: E402
import pec_asm     # noqa: E402
import pec_model   # noqa: E402


def assemble(text):
    return pec_asm.Assembler("test", text).assemble()


def run_program(text, headers=(), limit=20000):
    cluster = pec_model.Cluster(assemble(text).words)
    for beats in headers:
        cluster.add_header(beats)
    return cluster.run(limit)


class Encoding(unittest.TestCase):
    # reference words from an independent RISC-V assembler
    CASES = {
        "add x5, x6, x7": 0x007302B3,
        "andn t2, s1, s2": 0x4124F3B3,
        "rol t2, s1, s2": 0x612493B3,
        "ror t2, s1, s2": 0x6124D3B3,
        "sext.h t2, s1": 0x60549393,
        "orc.b t2, s1": 0x2874D393,
        "rev8 t2, s1": 0x6984D393,
        "slli t2, s1, 31": 0x01F49393,
        "lw a0, 0(gp)": 0x0001A503,
        "jalr t3, 1(t4)": 0x001E8E67,
        "csrrw ra, 0x340, t0": 0x340290F3,
        "csrrsi x0, 0xC00, 1": 0xC000E073,
        "ecall": 0x00000073,
        "fence.i": 0x0000100F,
    }

    def test_words(self):
        for line, word in self.CASES.items():
            self.assertEqual(assemble(line).words[0], word, line)

    def test_branch_to_bit_one_target(self):
        words = assemble("bne gp, x0, . + 6").words
        self.assertEqual(pec_model.decode(words[0])["imm"], 6)

    def test_li_sizes(self):
        self.assertEqual(len(assemble("li t0, 2047").words), 1)
        self.assertEqual(len(assemble("li t0, 0x12345678").words), 2)
        self.assertEqual(len(assemble("li t0, later\nlater:").words), 2)


class Alu(unittest.TestCase):
    def test_zbb(self):
        self.assertEqual(pec_model.alu("clz", 0, 0), 32)
        self.assertEqual(pec_model.alu("ctz", 0x80000000, 0), 31)
        self.assertEqual(pec_model.alu("cpop", 0xF0F0000F, 0), 12)
        self.assertEqual(pec_model.alu("orc.b", 0x00120300, 0), 0x00FFFF00)
        self.assertEqual(pec_model.alu("rev8", 0x11223344, 0), 0x44332211)
        self.assertEqual(pec_model.alu("rol", 0x80000001, 33), 0x00000003)
        self.assertEqual(pec_model.alu("ror", 0x00000003, 1), 0x80000001)
        self.assertEqual(pec_model.alu("min", 0xFFFFFFFF, 1), 0xFFFFFFFF)
        self.assertEqual(pec_model.alu("minu", 0xFFFFFFFF, 1), 1)
        self.assertEqual(pec_model.alu("sext.b", 0x80, 0), 0xFFFFFF80)
        self.assertEqual(pec_model.alu("xnor", 0x0F, 0xFF), 0xFFFFFF0F)

    def test_rv32i(self):
        self.assertEqual(pec_model.alu("sra", 0x80000000, 31), 0xFFFFFFFF)
        self.assertEqual(pec_model.alu("sll", 1, 32), 1)
        self.assertEqual(pec_model.alu("slt", 0x80000000, 0), 1)
        self.assertEqual(pec_model.alu("sltu", 0x80000000, 0), 0)


class Decode(unittest.TestCase):
    def test_halting_encodings(self):
        for word in (0x00000000, 0xFFFFFFFF, 0x027302B3, 0x0000B383, 0x6B83D393, 0x00000073, 0x00100073):
            self.assertIsNone(pec_model.decode(word), f"{word:08x}")

    def test_fence_executes(self):
        self.assertEqual(pec_model.decode(0x0FF0000F)["op"], "fence")
        self.assertEqual(pec_model.decode(0x0000100F)["op"], "fence")


class Engine(unittest.TestCase):
    POP = "lui gp, 1\nloop:\nlw a0, 0(gp)\n"

    def test_hdr_next_value(self):
        program = self.POP + "andi s0, a0, -128\nsw a0, 12(s0)\nsw a0, 4(gp)\nj loop\n"
        cluster = run_program(program, [[1, 2], list(range(20))])
        self.assertEqual(cluster.headers[0].egress[1] >> 32, (0 << 7) | (1 << 3) | 0)
        self.assertEqual(cluster.headers[1].egress[1] >> 32, (1 << 7) | (15 << 3) | 1)
        self.assertEqual(len(cluster.headers[1].egress), 16)

    def test_errors_halt_without_effect(self):
        cases = ["lhu t0, 0(gp)", "sw x0, 0(gp)", "lw t0, 4(gp)", "lw t0, 0x1C(gp)",
                 "sb x0, 16(gp)", "lw t0, 2(x0)", "jalr x0, 2(x0)", "ecall", "csrrw x0, 0x300, x0"]
        for case in cases:
            cluster = run_program("lui gp, 1\n" + case + "\nj .\n", [[7]])
            self.assertTrue(cluster.threads[0].halted, case)
            self.assertEqual(list(cluster.ready), [(0, 0, 0)], case)

    def test_pc_wraps(self):
        program = "lui gp, 1\nbeq x0, x0, high - 0x1000\nback:\nj back\n.org 0xFF8\nhigh:\nfence\nfence\n"
        cluster = pec_model.Cluster(assemble(program).words, enabled=1)
        for _ in range(5):
            cluster.step(cluster.threads[0])
        self.assertEqual(cluster.threads[0].pc, 0x004)

    def test_undefined_register_is_an_error(self):
        with self.assertRaises(pec_model.ModelError):
            run_program("add t0, t1, t2\nj .\n")

    def test_lookup_result(self):
        self.assertEqual(pec_model.lookup_result(0), 0x3C5AA5C3)
        self.assertEqual(pec_model.lookup_result(1), 0x3C5AA5C3 ^ 0x20)


class Cases(unittest.TestCase):
    def test_workload_passes_its_checks(self):
        import random
        make_cases.build("workload", "workload.s", make_cases.workload_headers(random.Random(1)),
                         make_cases.check_workload)

    def test_workload_check_fails_on_a_longer_loop(self):
        program = assemble((HERE.parent / "tests" / "cases" / "workload.s").read_text()
                           .replace("    j      loop\nloop_end:", "    nop\n    j      loop\nloop_end:"))
        with self.assertRaises(make_cases.CaseError):
            make_cases.check_workload(program, pec_model.Cluster(program.words))


if __name__ == "__main__":
    unittest.main()
