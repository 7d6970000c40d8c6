#!/usr/bin/env python3
"""Write a broken copy of the release 1.4 RTL for revision1-bench-bad, or print the case of the bench that must
catch a kind."""

import shutil
import sys

OVERRUN_TERM = "overrun_event <= start_port & enable & busy & ~frame_end;"

# Each kind is a list of (file, text, replacement) and the case, as the
# overrun test names it in its error lines, that must fail on the copy. Every
# text must occur exactly once, so that a change to the RTL patch stops the
# target instead of leaving a copy that is not broken.
VARIANTS = {
    # OVERRUN cleared one core cycle after REFUSED, from access_wdata
    "late_clear": ([
        ("cde_core_registers.sv",
         "assign clear_mask = execute & request_clear & ~request_bin[3] ? request_data[11:8] : 4'd0;",
         "assign clear_mask = {status_clear & access_wdata[11],\n"
         "                      execute & request_clear & ~request_bin[3] ? request_data[10:8] : 3'd0};"),
        ("cde_core_registers.sv",
         "  logic       units_clear;\n",
         "  logic       units_clear;\n  logic       status_clear;\n"),
        ("cde_core_registers.sv",
         "      units_clear <= 1'b0;\n",
         "      units_clear <= 1'b0;\n      status_clear <= 1'b0;\n"),
        ("cde_core_registers.sv",
         "      units_clear <= execute & request_clear & request_bin[3];\n",
         "      units_clear <= execute & request_clear & request_bin[3];\n"
         "      status_clear <= execute & request_clear & ~request_bin[3];\n"),
    ], "event in the clear's cycle"),
    # the event taken with ENABLE alone, without the wait for idle
    "enable_alone": ([
        ("cde_frame_control.sv",
         "  input  logic            enable,\n",
         "  input  logic            enable,\n  input  logic            enable_register,\n"),
        ("cde_frame_control.sv",
         OVERRUN_TERM,
         "overrun_event <= start_port & enable_register & busy & ~frame_end;"),
        ("cde_engine.sv",
         "    .enable         (start_enable),\n",
         "    .enable         (start_enable),\n    .enable_register (enable),\n"),
    ], "an off-phase start while waiting for idle after a cfg reset"),
    # the event straight from the term, one cycle ahead of refused_event
    "unregistered": ([
        ("cde_frame_control.sv",
         "      overrun_event <= 1'b0;\n",
         ""),
        ("cde_frame_control.sv",
         "      " + OVERRUN_TERM + "\n",
         ""),
        ("cde_frame_control.sv",
         "  assign accept = enable & start_port & (~busy | frame_end);\n",
         "  assign accept = enable & start_port & (~busy | frame_end);\n"
         "  assign overrun_event = start_port & enable & busy & ~frame_end;\n"),
    ], "event in the clear's cycle"),
    # no clear of bit 11
    "no_clear": ([
        ("cde_core_registers.sv",
         "? request_data[11:8] : 4'd0;",
         "? {1'b0, request_data[10:8]} : 4'd0;"),
    ], "a clear of bit 11 alone"),
    # a core reset alone keeps OVERRUN, which only the power-up clears
    "core_reset_keeps": ([
        ("cde_core_registers.sv",
         "      sticky <= '0;\n",
         "      sticky <= {sticky[3] & cfg_rst_n, 3'b000};\n"),
    ], "while the core domain is in reset"),
    # ID left at release 1.3's value
    "old_id": ([
        ("cde_metal_revision.sv",
         "TIEHIx1_ASAP7_75t_L u_bit0 (.H(revision[0]));",
         "TIELOx1_ASAP7_75t_L u_bit0 (.L(revision[0]));"),
    ], "read of 0000 gave 0cde0110"),
    # the term without ENABLE, without the frame boundary, or without busy
    "no_enable": ([
        ("cde_frame_control.sv", OVERRUN_TERM, "overrun_event <= start_port & busy & ~frame_end;"),
    ], "an off-phase start while ENABLE is clear"),
    "on_boundary": ([
        ("cde_frame_control.sv", OVERRUN_TERM, "overrun_event <= start_port & enable & busy;"),
    ], "a start on a frame boundary"),
    "when_idle": ([
        ("cde_frame_control.sv", OVERRUN_TERM, "overrun_event <= start_port & enable & ~frame_end;"),
    ], "a start while idle"),
}


# the release 1.3 RTL, which has no OVERRUN and reads ID 0x0CDE0110
BASE_CASE = "an off-phase start while enabled and busy"


def main():
    if len(sys.argv) == 3 and sys.argv[1] == "--case" and sys.argv[2] == "release_1_3":
        print(BASE_CASE)
        return
    if len(sys.argv) == 3 and sys.argv[1] == "--case" and sys.argv[2] in VARIANTS:
        print(VARIANTS[sys.argv[2]][1])
        return
    if len(sys.argv) != 4 or sys.argv[1] not in VARIANTS:
        sys.exit(f"usage: make_bad_rtl.py {{{','.join(VARIANTS)}}} RTL_DIR OUT_DIR, or --case KIND")
    kind, source, target = sys.argv[1:4]
    shutil.rmtree(target, ignore_errors=True)
    shutil.copytree(source, target)
    for name, text, replacement in VARIANTS[kind][0]:
        path = f"{target}/{name}"
        with open(path) as handle:
            code = handle.read()
        if code.count(text) != 1:
            sys.exit(f"make_bad_rtl.py: {kind}: '{text}' occurs {code.count(text)} times in {name}")
        with open(path, "w") as handle:
            handle.write(code.replace(text, replacement))


if __name__ == "__main__":
    main()
