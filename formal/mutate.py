#!/usr/bin/env python3
import argparse
import re
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
FORMAL = ROOT / "formal"
RTL = ROOT / "rtl"


class Mutant:
    # A mutant is one edit of one module. Every module on the way down from the proof's unit is copied
    # under the name NAME_mutant, so that the original and the mutated unit can stand in one design.
    def __init__(self, unit, path, module, old, new, differ, instance=None, models=None):
        self.unit = unit
        self.path = path            # modules from the unit down to the mutated one
        self.module = module
        self.old = old
        self.new = new
        self.differ = differ        # registers that may legitimately differ between the two copies
        self.instance = instance    # (parent, text, replacement) for a mutant in one instance of a loop
        self.models = models or {}  # RTL files that the proof reads as a model from formal/ instead


MUTANTS = {
    # sign-off mutant 16
    "code_ram_read_data": Mutant(
        unit="cor_replica",
        path=["cor_replica", "cor_code_ram"],
        module="cor_code_ram",
        old="""  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_data <= '0;
    end else begin
      read_data <= macro_data;
    end
  end
""",
        new="""  always_ff @(posedge clk) begin
    read_data <= macro_data;
  end
""",
        differ=["u_code_ram.read_data"],
    ),

    # sign-off mutant 22
    "unit_load": Mutant(
        unit="cor_unit",
        path=["cor_unit"],
        module="cor_unit",
        old="""    if (!rst_n) begin
      word_i <= '0;
      word_q <= '0;
      load <= 1'b0;
    end else begin
      word_i <= 11'(pair_i[0]) + 11'(pair_i[1]);
      word_q <= 11'(pair_q[0]) + 11'(pair_q[1]);
      load <= pair_first;
    end
  end
""",
        new="""    if (!rst_n) begin
      word_i <= '0;
      word_q <= '0;
    end else begin
      word_i <= 11'(pair_i[0]) + 11'(pair_i[1]);
      word_q <= 11'(pair_q[0]) + 11'(pair_q[1]);
    end
  end

  always_ff @(posedge clk) begin
    load <= pair_first;
  end
""",
        differ=["load"],
    ),

    # sign-off mutant 29, in unit 10 alone
    "unit_acc_i": Mutant(
        unit="cor_chan",
        path=["cor_chan", "cor_unit"],
        module="cor_unit",
        old="""  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_i <= '0;
      acc_q <= '0;
    end else if (load) begin
      acc_i <= 20'(word_i);
      acc_q <= 20'(word_q);
    end else begin
      acc_i <= acc_i + 20'(word_i);
      acc_q <= acc_q + 20'(word_q);
    end
  end
""",
        new="""  if (MUTATED) begin : g_mutated
    always_ff @(posedge clk) begin
      if (load) begin
        acc_i <= 20'(word_i);
      end else begin
        acc_i <= acc_i + 20'(word_i);
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        acc_q <= '0;
      end else if (load) begin
        acc_q <= 20'(word_q);
      end else begin
        acc_q <= acc_q + 20'(word_q);
      end
    end
  end else begin : g_original
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        acc_i <= '0;
        acc_q <= '0;
      end else if (load) begin
        acc_i <= 20'(word_i);
        acc_q <= 20'(word_q);
      end else begin
        acc_i <= acc_i + 20'(word_i);
        acc_q <= acc_q + 20'(word_q);
      end
    end
  end
""",
        differ=["g_unit[10].u_unit.acc_i"],
        instance=("cor_chan", "    cor_unit u_unit (", "    cor_unit_mutant #(.MUTATED(unit == 10)) u_unit ("),
    ),

    # the Q twin of unit_acc_i, drawn in unit 1
    "unit_acc_q": Mutant(
        unit="cor_chan",
        path=["cor_chan", "cor_unit"],
        module="cor_unit",
        old="""  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_i <= '0;
      acc_q <= '0;
    end else if (load) begin
      acc_i <= 20'(word_i);
      acc_q <= 20'(word_q);
    end else begin
      acc_i <= acc_i + 20'(word_i);
      acc_q <= acc_q + 20'(word_q);
    end
  end
""",
        new="""  if (MUTATED) begin : g_mutated
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        acc_i <= '0;
      end else if (load) begin
        acc_i <= 20'(word_i);
      end else begin
        acc_i <= acc_i + 20'(word_i);
      end
    end

    always_ff @(posedge clk) begin
      if (load) begin
        acc_q <= 20'(word_q);
      end else begin
        acc_q <= acc_q + 20'(word_q);
      end
    end
  end else begin : g_original
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        acc_i <= '0;
        acc_q <= '0;
      end else if (load) begin
        acc_i <= 20'(word_i);
        acc_q <= 20'(word_q);
      end else begin
        acc_i <= acc_i + 20'(word_i);
        acc_q <= acc_q + 20'(word_q);
      end
    end
  end
""",
        differ=["g_unit[1].u_unit.acc_q"],
        instance=("cor_chan", "    cor_unit u_unit (", "    cor_unit_mutant #(.MUTATED(unit == 1)) u_unit ("),
    ),

    # sign-off mutant 102, in velocity 1 alone, with the NCOs' chip steps free
    "prefetch_shifted": Mutant(
        unit="cor_replica",
        path=["cor_replica", "cor_prefetch"],
        module="cor_prefetch",
        old="      assign shifted = (selected_fill && filled[buffer] == 3'(slot + 1)) ? fill_data : "
            "words[buffer][slot < DEPTH - 1 ? slot + 1 : slot];\n",
        new="      assign shifted = (selected_fill && (filled[buffer] == 3'(slot + 1) "
            "|| MUTATED && buffer == 1 && slot == DEPTH - 1)) ? fill_data : "
            "words[buffer][slot < DEPTH - 1 ? slot + 1 : slot];\n",
        differ=["g_velocity[1].u_prefetch.words"],
        instance=("cor_replica", "    cor_prefetch #(\n      .LAGS_PER_PASS (N),\n",
                  "    cor_prefetch_mutant #(\n      .MUTATED       (velocity == 1),\n      .LAGS_PER_PASS (N),\n"),
        models={"cor_nco.sv": "nco_free.sv"},
    ),

    # sign-off mutant 93, in port 0 alone
    "capture_read_bank": Mutant(
        unit="cor_chan",
        path=["cor_chan", "cor_capture"],
        module="cor_capture",
        old="    assign correlator_read = read_request & (read_bank == 1'(bank));\n",
        new="    assign correlator_read = read_request & ((bank == 0) | (read_bank == 1'(bank)));\n",
        differ=["u_capture.bank_men", "u_capture.bank_ren", "u_capture.bank_addr", "u_fanout.read_done",
                "u_fanout.g_bank_gate[0].u_gate.u_icg.enable", "u_fanout.bank0_word", "u_bank0.u_sram.u_model.A_DOUT",
                "u_capture.write_data"],
    ),

    # sign-off mutant 94, in bank 1 alone
    "result_pin_word": Mutant(
        unit="cor_result_buffer",
        path=["cor_result_buffer"],
        module="cor_result_buffer",
        old="        if (read_pending[bank])\n",
        new="        if (read_pending[bank] || bank == 1)\n",
        differ=["pin_word", "skid_word"],
    ),

    # sign-off mutant 96
    "unload_acc_valid": Mutant(
        unit="cor_chan",
        path=["cor_chan", "cor_unload"],
        module="cor_unload",
        old="    end else if (shift && remaining == '0) begin\n",
        new="    end else if (shift && 1'b0) begin\n",
        differ=["u_unload.acc_valid"],
    ),

    # sign-off mutant 103
    "replica_pass_next": Mutant(
        unit="cor_replica",
        path=["cor_replica"],
        module="cor_replica",
        old="  assign pass_next = pass_end & (pass != PASS_BITS'(PASSES - 1)) & (lead == 5'd0) & !map_start;\n",
        new="  assign pass_next = pass_end & (pass != PASS_BITS'(PASSES - 1)) & (lead == 5'd0);\n",
        differ=[],
    ),
}

# A fault that does change the unit's outputs, planted on top of a survivor to see its proof fail.
PLANTED = {
    "unit_load": ("    load <= pair_first;\n", "    load <= 1'b0;\n"),
    "unit_acc_q": ("      if (load) begin\n        acc_q <= 20'(word_q);\n",
                   "      if (load) begin\n        acc_q <= 20'(word_q) + 20'd1;\n"),
    "prefetch_shifted": ("MUTATED && buffer == 1 && slot == DEPTH - 1", "MUTATED && buffer == 1 && slot == 0"),
}

# Sources of each unit, in the order that read_slang needs them.
SOURCES = {
    "cor_unit": ["cor_pkg.sv", "cor_unit.sv"],
    "cor_chan": ["cor_pkg.sv", "cor_clock_gate.sv", "cor_bank.sv", "cor_capture.sv", "cor_fanout.sv",
                 "cor_unit.sv", "cor_unload.sv", "cor_chan.sv"],
    "cor_replica": ["cor_pkg.sv", "cor_clock_gate.sv", "cor_code_ram.sv", "cor_nco.sv", "cor_prefetch.sv",
                    "cor_replica.sv"],
    "cor_result_buffer": ["cor_pkg.sv", "cor_fifo_ram.sv", "cor_result_buffer.sv"],
}


def replace_once(text, old, new, where):
    count = text.count(old)
    if count != 1:
        raise SystemExit(f"mutate: {where}: the text to replace occurs {count} times, not once:\n{old}")
    return text.replace(old, new)


def module_text(name):
    text = (RTL / f"{name}.sv").read_text()
    return replace_once(text, f"module {name}", f"module {name}_mutant", name)


def mutated_sources(mutant, planted=None):
    texts = []
    for index, name in enumerate(mutant.path):
        text = module_text(name)
        if index + 1 < len(mutant.path):
            child = mutant.path[index + 1]
            if mutant.instance and mutant.instance[0] == name:
                text = replace_once(text, mutant.instance[1], mutant.instance[2], name)
            else:
                text = re.sub(rf"^(\s*){child}(\s)", rf"\1{child}_mutant\2", text, flags=re.M)
                if f"{child}_mutant" not in text:
                    raise SystemExit(f"mutate: {name} does not instantiate {child}")
        if name == mutant.module:
            text = replace_once(text, mutant.old, mutant.new, name)
            if planted:
                text = replace_once(text, planted[0], planted[1], name)
            if mutant.instance:
                text = add_switch(text, name)
        texts.append(text)
    return texts


def add_switch(text, name):
    # The mutated copy takes a parameter that turns the edit on in the chosen instance alone.
    match = re.search(rf"module {name}_mutant( #\()?", text)
    if match.group(1):
        return text.replace(match.group(0), f"{match.group(0)}\n  parameter bit MUTATED = 1'b1,", 1)
    return text.replace(match.group(0), f"{match.group(0)} #(\n  parameter bit MUTATED = 1'b1\n)", 1)


def yosys_list(mutant, commands):
    # names that a yosys selection lists in the flattened unit, with the proof models in place
    unit = mutant.unit
    sources = " ".join(str(FORMAL / mutant.models[name]) if name in mutant.models else str(RTL / name)
                       for name in SOURCES[unit])
    with tempfile.NamedTemporaryFile(suffix=".txt") as listing:
        script = (f"read_slang {sources} {FORMAL / 'models.sv'} --top {unit} "
                  "--blackboxed-module formal_init --blackboxed-module formal_any; "
                  f"read_verilog -overwrite -formal {FORMAL / 'primitives.v'}; "
                  f"hierarchy -top {unit}; proc; flatten; setattr -set keep 1 t:$*dff* t:$*latch* %u; opt_clean; "
                  f"tee -q -o {listing.name} {commands}")
        result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
        if result.returncode != 0:
            raise SystemExit(f"mutate: yosys failed on {unit}:\n{result.stderr}")
        lines = Path(listing.name).read_text().splitlines()
    return [line.strip().split("/", 1)[1] for line in lines if line.strip().startswith(f"{unit}/")]


def registers(mutant):
    names = sorted({name for name in yosys_list(mutant, "select -list t:$*dff* t:$*latch* %u %x:+[Q] t:* %d")
                    if "$" not in name})
    if not names:
        raise SystemExit(f"mutate: no registers found in {mutant.unit}")
    return names


def srams(mutant):
    suffix = ".u_model.value"
    return sorted(name[:-len(suffix)] for name in yosys_list(mutant, "select -list w:*.u_model.value")
                  if name.endswith(suffix))


def equalities(mutant):
    lines = ["// generated by formal/mutate.py from the RTL; do not edit", ""]

    # Both copies power up in one state, and every register that the mutant leaves alone stays equal.
    # The registers that may differ start free, so that a register which the mutant never resets
    # powers up at any value.
    lines.append("// REGISTERS")
    lines.append("always_comb begin")
    names = [name for name in registers(mutant)
             if not any(name == skip or name.startswith(skip + ".") for skip in mutant.differ)]
    lines.append("  if (init) begin")
    for name in names:
        lines.append(f"    assume (orig.{name} == mutant.{name});")
    lines.append("  end else begin")
    for name in names:
        lines.append(f"    assert (orig.{name} == mutant.{name});")
    lines.append("  end")
    lines.append("end")
    lines.append("")

    # Both copies start with the same SRAM contents and write the same words, so two reads of one
    # address in one cycle return one value.
    lines.append("// SRAMS")
    lines.append("always_comb begin")
    for path in srams(mutant):
        model = f"{path}.u_model"
        lines.append(f"  assert (orig.{model}.write == mutant.{model}.write);")
        lines.append(f"  if (orig.{model}.write)")
        lines.append(f"    assert (orig.{model}.A_ADDR == mutant.{model}.A_ADDR && "
                     f"orig.{model}.A_DIN == mutant.{model}.A_DIN);")
        lines.append(f"  if (orig.{model}.read && mutant.{model}.read && orig.{model}.A_ADDR == mutant.{model}.A_ADDR)")
        lines.append(f"    assume (orig.{model}.value == mutant.{model}.value);")
    lines.append("end")
    return "\n".join(lines) + "\n"


def main(argv=None):
    parser = argparse.ArgumentParser(description="write the mutated copies and register equalities of the proofs")
    parser.add_argument("--out", type=Path, default=ROOT / "build" / "formal")
    parser.add_argument("--plant", action="store_true", help="add the planted fault of each named mutant")
    parser.add_argument("names", nargs="*", default=list(MUTANTS))
    arguments = parser.parse_args(argv)
    for name in arguments.names:
        mutant = MUTANTS[name]
        planted = PLANTED[name] if arguments.plant else None
        folder = arguments.out / name
        folder.mkdir(parents=True, exist_ok=True)
        header = f"// generated by formal/mutate.py from rtl/{mutant.module}.sv ({name}); do not edit\n"
        if planted:
            header += "".join(f"// planted fault: {line.strip()}\n" for line in planted[1].strip().splitlines())
        (folder / "mutant.sv").write_text(header + "\n".join(mutated_sources(mutant, planted)))
        (folder / "equal.svh").write_text(equalities(mutant))
        print(f"{name}: {folder}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
