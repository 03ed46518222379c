// =============================================================================
// fakeram7_256x32.v : hash-head table SRAM model, 256 x 32
// =============================================================================

module fakeram7_256x32 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);

  parameter BITS       = 32;
  parameter WORD_DEPTH = 256;
  parameter ADDR_WIDTH = 8;

  output reg [BITS-1:0]       rd_out;
  input      [ADDR_WIDTH-1:0] addr_in;
  input                       we_in;
  input      [BITS-1:0]       wd_in;
  input                       clk;
  input                       ce_in;

  reg [BITS-1:0] mem [0:WORD_DEPTH-1];

  // ---------------------------------------------------------------------------
  // Fault planting
  // ---------------------------------------------------------------------------
  // +sram_fault=TEXT holds bit 0 of word 5 at 1 in every instance whose path
  // holds the pieces of TEXT in order. Separators are compared loosely ('/' as
  // '.', escapes and blanks dropped), so the same TEXT hits RTL and flattened
  // netlist paths.
  localparam FAULT_WORD = 5;

  reg [8*256-1:0] fault_text;
  reg [8*512-1:0] instance_path;
  reg [7:0]       text_chars [0:255];
  reg [7:0]       path_chars [0:511];
  reg [7:0]       character;
  integer         text_length;
  integer         path_length;
  integer         start;
  integer         offset;
  integer         index;
  reg             matched;
  reg             found;
  integer         position;
  integer         piece_start;
  integer         piece_end;
  reg             fault;

  initial begin
    fault = 1'b0;
    if ($value$plusargs("sram_fault=%s", fault_text)) begin
      $sformat(instance_path, "%m");

      text_length = 0;
      for (index = 255; index >= 0; index = index - 1) begin
        character = fault_text[8*index +: 8];
        if (character == "/")
          character = ".";
        if (character != 8'h00 && character != "\\" && character != " ") begin
          text_chars[text_length] = character;
          text_length = text_length + 1;
        end
      end

      path_length = 0;
      for (index = 511; index >= 0; index = index - 1) begin
        character = instance_path[8*index +: 8];
        if (character == "/")
          character = ".";
        if (character != 8'h00 && character != "\\" && character != " ") begin
          path_chars[path_length] = character;
          path_length = path_length + 1;
        end
      end

      // Each dot-separated piece of TEXT must appear in the path, in order,
      // because a flattened netlist can add levels and prefixes to names.
      fault       = (text_length > 0);
      position    = 0;
      piece_start = 0;
      while (fault && piece_start < text_length) begin
        piece_end = piece_start;
        while (piece_end < text_length && text_chars[piece_end] != ".")
          piece_end = piece_end + 1;
        found = 1'b0;
        for (start = position; !found && start + piece_end - piece_start <= path_length; start = start + 1) begin
          matched = 1'b1;
          for (offset = 0; offset < piece_end - piece_start; offset = offset + 1)
            if (path_chars[start + offset] != text_chars[piece_start + offset])
              matched = 1'b0;
          if (matched) begin
            found    = 1'b1;
            position = start + piece_end - piece_start;
          end
        end
        if (!found)
          fault = 1'b0;
        piece_start = piece_end + 1;
      end

      if (fault)
        $display("%m: bit 0 of word %0d stuck at 1", FAULT_WORD);
    end
  end

  // ---------------------------------------------------------------------------
  // Array access
  // ---------------------------------------------------------------------------
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end else begin
        rd_out <= mem[addr_in];
        if (fault && addr_in == FAULT_WORD)
          rd_out[0] <= 1'b1;
      end
    end
  end

endmodule
