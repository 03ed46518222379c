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
  // +sram_fault=PATH[:WORD[:BIT[:VALUE]]][,...] holds bit BIT of word WORD at
  // VALUE (defaults 5, 0 and 1) in every instance whose path holds the
  // dot-separated pieces of PATH in order. Separators are compared loosely
  // ('/' as '.', escapes and blanks dropped), so the same PATH hits RTL and
  // flattened netlist paths. A malformed entry, or a word or bit outside a
  // matching instance, ends the simulation.
  localparam FAULT_LIMIT = 16;
  localparam TEXT_LIMIT  = 1024;
  localparam PATH_LIMIT  = 512;

  reg [8*TEXT_LIMIT-1:0] fault_text;
  reg [8*PATH_LIMIT-1:0] instance_path;
  reg [7:0]              text_chars [0:TEXT_LIMIT-1];
  reg [7:0]              path_chars [0:PATH_LIMIT-1];
  reg [7:0]              character;
  integer                text_length;
  integer                path_length;
  integer                index;
  integer                entry_start;
  integer                entry_end;
  integer                path_end;
  integer                field;
  integer                field_start;
  integer                field_end;
  integer                number;
  integer                values [0:2];
  reg                    malformed;
  integer                start;
  integer                offset;
  integer                position;
  integer                piece_start;
  integer                piece_end;
  reg                    matched;
  reg                    found;
  reg                    hit;

  reg                    fault_valid [0:FAULT_LIMIT-1];
  integer                fault_word  [0:FAULT_LIMIT-1];
  integer                fault_bit   [0:FAULT_LIMIT-1];
  reg                    fault_value [0:FAULT_LIMIT-1];
  integer                fault_count;

  initial begin
    fault_count = 0;
    for (index = 0; index < FAULT_LIMIT; index = index + 1) begin
      fault_valid[index] = 1'b0;
      fault_word[index]  = 0;
      fault_bit[index]   = 0;
      fault_value[index] = 1'b0;
    end

    if ($value$plusargs("sram_fault=%s", fault_text)) begin
      $sformat(instance_path, "%m");

      // cleaned characters, first character first
      text_length = 0;
      for (index = TEXT_LIMIT - 1; index >= 0; index = index - 1) begin
        character = fault_text[8*index +: 8];
        if (character == "/")
          character = ".";
        if (character != 8'h00 && character != "\\" && character != " ") begin
          text_chars[text_length] = character;
          text_length = text_length + 1;
        end
      end

      path_length = 0;
      for (index = PATH_LIMIT - 1; index >= 0; index = index - 1) begin
        character = instance_path[8*index +: 8];
        if (character == "/")
          character = ".";
        if (character != 8'h00 && character != "\\" && character != " ") begin
          path_chars[path_length] = character;
          path_length = path_length + 1;
        end
      end

      // one entry per comma
      entry_start = 0;
      while (entry_start < text_length) begin
        entry_end = entry_start;
        while (entry_end < text_length && text_chars[entry_end] != ",")
          entry_end = entry_end + 1;
        path_end = entry_start;
        while (path_end < entry_end && text_chars[path_end] != ":")
          path_end = path_end + 1;

        // word, bit and value, an empty field keeps its default
        values[0]   = 5;
        values[1]   = 0;
        values[2]   = 1;
        malformed   = (path_end == entry_start && entry_end > entry_start);
        field_start = path_end;
        for (field = 0; field < 3 && field_start < entry_end; field = field + 1) begin
          field_start = field_start + 1;
          field_end   = field_start;
          number      = 0;
          while (field_end < entry_end && text_chars[field_end] != ":") begin
            character = text_chars[field_end];
            if (character < "0" || character > "9" || number > 100000)
              malformed = 1'b1;
            else
              number = 10 * number + (character - "0");
            field_end = field_end + 1;
          end
          if (field_end > field_start)
            values[field] = number;
          field_start = field_end;
        end
        if (field_start < entry_end)
          malformed = 1'b1;
        if (malformed) begin
          $display("ERROR %m: cannot read +sram_fault entry at character %0d", entry_start);
          $finish;
        end

        // Each piece of PATH must appear in the path, in order, because a
        // flattened netlist can add levels and prefixes to names.
        hit         = (path_end > entry_start);
        position    = 0;
        piece_start = entry_start;
        while (hit && piece_start < path_end) begin
          piece_end = piece_start;
          while (piece_end < path_end && text_chars[piece_end] != ".")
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
            hit = 1'b0;
          piece_start = piece_end + 1;
        end

        if (hit) begin
          if (values[0] >= WORD_DEPTH || values[1] >= BITS || values[2] > 1 || fault_count >= FAULT_LIMIT) begin
            $display("ERROR %m: +sram_fault word %0d, bit %0d, value %0d is outside %0d x %0d or over %0d faults",
                     values[0], values[1], values[2], WORD_DEPTH, BITS, FAULT_LIMIT);
            $finish;
          end else begin
            fault_valid[fault_count] = 1'b1;
            fault_word[fault_count]  = values[0];
            fault_bit[fault_count]   = values[1];
            fault_value[fault_count] = values[2];
            fault_count = fault_count + 1;
            $display("%m: bit %0d of word %0d stuck at %0d", values[1], values[0], values[2]);
          end
        end

        entry_start = entry_end + 1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Array access
  // ---------------------------------------------------------------------------
  reg [BITS-1:0] read_word;
  integer        slot;

  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end else begin
        read_word = mem[addr_in];
        for (slot = 0; slot < FAULT_LIMIT; slot = slot + 1)
          if (fault_valid[slot] && addr_in == fault_word[slot])
            read_word[fault_bit[slot]] = fault_value[slot];
        rd_out <= read_word;
      end
    end
  end

endmodule
