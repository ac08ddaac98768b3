import pathlib
import shutil
import sys

if len(sys.argv) != 3:
    sys.exit("usage: make_fab_reset_write_cases.py RTL_DIR OUT_DIR")
rtl = pathlib.Path(sys.argv[1])
out = pathlib.Path(sys.argv[2])

CLEAR = "      reg_fire_low   <= 1'b0;\n"
LOAD = "          reg_fire_low <= word[3];\n"
REGISTER_WRITE = "    end else if (payload_in && payload == PAYLOAD_REGISTER) begin\n"
WAKE = "  assign wake = cmd_valid\n"
DECLARATIONS = "  logic        wake;\n"
REGISTER_FILE = "  // REGISTER FILE\n"

# FIRE_LOW in a register of its own that no reset reaches
NO_CLEAR = """  always_ff @(posedge gclk) begin
    if (payload_in && payload == PAYLOAD_REGISTER && reg_address == 8'h00) begin
      reg_fire_low <= word[3];
    end
  end

"""

# FIRE_LOW loads one core cycle after the other CONTROL fields, while the
# fabric side is still seen out of reset
LATE = """  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      fire_write   <= 1'b0;
      fire_value   <= 1'b0;
      reg_fire_low <= 1'b0;
    end else begin
      fire_write <= payload_in && payload == PAYLOAD_REGISTER && reg_address == 8'h00;
      fire_value <= word[3];
      if (fire_write && cmd_active) begin
        reg_fire_low <= fire_value;
      end
    end
  end

"""

DECODE = "xta_cmd_decode.sv"
FIFO = "xta_async_fifo.sv"

CASES = {
    "fire_low_no_clear": [
        (DECODE, CLEAR, ""),
        (DECODE, LOAD, ""),
        (DECODE, REGISTER_FILE, NO_CLEAR + REGISTER_FILE),
    ],
    "fire_low_late": [
        (DECODE, CLEAR, ""),
        (DECODE, LOAD, ""),
        (DECODE, DECLARATIONS, DECLARATIONS + "  logic        fire_write;\n  logic        fire_value;\n"),
        (DECODE, WAKE, "  assign wake = fire_write\n              | cmd_valid\n"),
        (DECODE, REGISTER_FILE, LATE + REGISTER_FILE),
    ],
    # The register file takes a payload word that the decoder registered in
    # the cycle in which the core side saw the fabric reset.
    "write_after_reset_seen": [
        (DECODE, REGISTER_WRITE, "    end else if (word_valid && !word[32] && payload == PAYLOAD_REGISTER) begin\n"),
    ],
    # The command FIFO takes words whenever it has room, in reset too.
    "ready_in_reset": [
        (FIFO, "  assign wr_ready = wr_active & ~wr_full;\n", "  assign wr_ready = ~wr_full;\n"),
    ],
}

for name, edits in CASES.items():
    folder = out / name
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)
    for path in rtl.glob("*.sv"):
        shutil.copy(path, folder / path.name)
    for file, old, new in edits:
        text = (folder / file).read_text()
        if text.count(old) != 1:
            sys.exit(f"{name}: expected one match of {old.strip()!r} in {file}")
        (folder / file).write_text(text.replace(old, new))
    print(f"{folder}: {name}")
