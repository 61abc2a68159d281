// shared by the six macro models
/* verilator lint_off DECLFILENAME */
package macro_fault_pkg;

  localparam int NONE = 0;
  localparam int STUCK_AT_0 = 1;
  localparam int STUCK_AT_1 = 2;
  localparam int COUPLE_TO_0 = 3;
  localparam int COUPLE_TO_1 = 4;

  // one faulty cell in one macro instance
  // a coupling fault forces the victim cell (row, column) when the aggressor cell rises
  string target = "";
  int kind = NONE;
  int row = 0;
  int column = 0;
  int aggressor_row = 0;
  int aggressor_column = 0;
  int generation = 0;
  bit loaded = 0;

  function automatic void select(input string path, input int fault_kind, input int fault_row,
                                 input int fault_column, input int from_row, input int from_column);
    target = path;
    kind = fault_kind;
    row = fault_row;
    column = fault_column;
    aggressor_row = from_row;
    aggressor_column = from_column;
    generation++;
  endfunction

  function automatic void clear();
    target = "";
    kind = NONE;
    generation++;
  endfunction

  function automatic int kind_of(input string name);
    case (name)
      "sa0": return STUCK_AT_0;
      "sa1": return STUCK_AT_1;
      "cf0": return COUPLE_TO_0;
      "cf1": return COUPLE_TO_1;
      default: begin
        $error("macro fault kind %s is none of sa0, sa1, cf0 and cf1", name);
        return NONE;
      end
    endcase
  endfunction

  // +macro_fault=PATH selects the instance whose path ends in PATH, then
  // +macro_fault_kind, +macro_fault_row, +macro_fault_bit and, for coupling,
  // +macro_fault_aggressor_row and +macro_fault_aggressor_bit
  // synthesis lint reads the models as well and cannot build a plusarg read, so it skips the body
  function automatic void load_plusargs();
`ifndef SYNTHESIS
    string path;
    string name;
    int fault_row;
    int fault_column;
    int from_row;
    int from_column;
    if (loaded) return;
    loaded = 1;
    if (!$value$plusargs("macro_fault=%s", path)) return;
    name = "sa1";
    fault_row = 0;
    fault_column = 0;
    from_row = 0;
    from_column = 0;
    if ($value$plusargs("macro_fault_kind=%s", name)) ;
    if ($value$plusargs("macro_fault_row=%d", fault_row)) ;
    if ($value$plusargs("macro_fault_bit=%d", fault_column)) ;
    if ($value$plusargs("macro_fault_aggressor_row=%d", from_row)) ;
    if ($value$plusargs("macro_fault_aggressor_bit=%d", from_column)) ;
    select(path, kind_of(name), fault_row, fault_column, from_row, from_column);
    $display("macro fault %s at row %0d bit %0d of %s", name, fault_row, fault_column, path);
`endif
  endfunction

  // gate-level netlists escape the flattened instance names, so backslashes and
  // spaces are dropped and a prefix of the first level (u_u_fetch) still matches
  function automatic bit selects(input string scope);
    string path;
    int start;
    if (kind == NONE || target.len() == 0) return 0;
    path = "";
    for (int index = 0; index < scope.len(); index++)
      if (scope[index] != "\\" && scope[index] != " ") path = {path, scope.substr(index, index)};
    if (path.len() < target.len()) return 0;
    start = path.len() - target.len();
    if (path.substr(start, path.len() - 1) != target) return 0;
    if (start != 0 && path[start - 1] != "." && path[start - 1] != "_") return 0;
    $display("macro fault in %s", path);
    return 1;
  endfunction

  function automatic logic [127:0] read_word(input logic [127:0] word, input int address);
    if (address != row || column < 0 || column > 127) return word;
    if (kind == STUCK_AT_0) word[column] = 1'b0;
    if (kind == STUCK_AT_1) word[column] = 1'b1;
    return word;
  endfunction

  function automatic bit couples(input int address, input logic [127:0] old_word, input logic [127:0] new_word);
    if (kind != COUPLE_TO_0 && kind != COUPLE_TO_1) return 0;
    if (aggressor_column < 0 || aggressor_column > 127) return 0;
    return address == aggressor_row && old_word[aggressor_column] === 1'b0 && new_word[aggressor_column] === 1'b1;
  endfunction

endpackage
/* verilator lint_on DECLFILENAME */

module fakeram7_2048x39 (
  input clk,
  input ce_in,
  input we_in,
  input [10:0] addr_in,
  input [38:0] wd_in,
  output reg [38:0] rd_out
);

  reg [38:0] mem [0:2047];

  // fault hook, idle unless a run selects this instance
  int fault_seen;
  bit fault_here;

  initial macro_fault_pkg::load_plusargs();

  always @(posedge clk) begin
    if (fault_seen != macro_fault_pkg::generation) begin
      fault_seen <= macro_fault_pkg::generation;
      fault_here <= macro_fault_pkg::selects($sformatf("%m"));
    end
  end

  always @(posedge clk) begin
    if (ce_in & we_in) begin
      mem[addr_in] <= wd_in;
      if (fault_here && macro_fault_pkg::couples(int'(addr_in), 128'(mem[addr_in]), 128'(wd_in)))
        mem[macro_fault_pkg::row][macro_fault_pkg::column] <= macro_fault_pkg::kind == macro_fault_pkg::COUPLE_TO_1;
    end
  end

  always @(posedge clk) begin
    if (ce_in & ~we_in) begin
      rd_out <= mem[addr_in];
      if (fault_here) rd_out <= 39'(macro_fault_pkg::read_word(128'(mem[addr_in]), int'(addr_in)));
    end
  end

endmodule
