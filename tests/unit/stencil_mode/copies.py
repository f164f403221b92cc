import sys

# OBSERVATION PORTS

PORTS = """module {name} (
  output logic                observe_input_first,
  output logic                observe_input_mode,
  output logic                observe_group_valid,
  output logic                observe_group_mode,
  output logic [10:0]         observe_group_count,"""

OBSERVE = """  assign observe_input_first = input_first;
  assign observe_input_mode = input_mode;
  assign observe_group_valid = group_valid;
  assign observe_group_mode = group_mode;
  assign observe_group_count = {group_row, group_column};

  // LINE BUFFER
"""

# GROUP_MODE LOADED AT EVERY INPUT BUT THE FIRST

LOAD = """    if (input_first) begin
      group_mode <= input_mode;
    end"""

LOAD_EVERY = """    if (!input_first) begin
      group_mode <= input_mode;
    end"""


def replace_once(text, old, new, what):
    if text.count(old) != 1:
        raise SystemExit(f"copies.py: {what} not found once in unwrap_stencil.sv, its text has changed")
    return text.replace(old, new)


def observed(text, name):
    text = replace_once(text, "module unwrap_stencil (", PORTS.format(name=name), "the module header")
    return replace_once(text, "  // LINE BUFFER\n", OBSERVE, "the line buffer heading")


def main(source, folder):
    text = open(source).read()
    with open(f"{folder}/stencil_as_built.sv", "w") as handle:
        handle.write(observed(text, "stencil_as_built"))
    with open(f"{folder}/stencil_every_input.sv", "w") as handle:
        handle.write(observed(replace_once(text, LOAD, LOAD_EVERY, "the load of group_mode"), "stencil_every_input"))


if __name__ == "__main__":
    main(*sys.argv[1:])
