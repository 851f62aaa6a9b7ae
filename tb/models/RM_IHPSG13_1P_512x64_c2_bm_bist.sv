// =============================================================================
// RM_IHPSG13_1P_512x64_c2_bm_bist.sv
// Bench model of the 512x64 SRAM with fault injection
// =============================================================================

`timescale 1ns/1ps

// Without +sram_fault the model behaves as the kit's functional model: one
// cycle read, bit mask, write-through when write and read are both enabled,
// and BIST_EN selecting the BIST port. A_DLY has no effect.
//
// +sram_fault=PATH:KIND:ADDRESS:BIT places one fault in the macro whose
// instance path contains PATH, with the brackets of generate indices removed
// (u_lane0.u_sram0, g_half1.u_sram). KIND is one of
//   stuck0, stuck1   cell (ADDRESS, BIT) reads the stuck value
//   and_bridge       cells BIT and BIT + 1 of ADDRESS both read their AND
//   state_coupling   cell BIT + 1 of ADDRESS reads 0 while cell BIT holds 1
// A fault acts on every read of the array, including the unmasked bits of a
// masked write.
//
// The macro's enable rule is checked at every clock edge. A change of
// A_BIST_EN needs both memory enables low at the edge before and at the edge
// after it. A core reset during a BIST run drops A_BIST_EN and A_BIST_MEN
// together, which the specification accepts at the cost of the contents, so
// a fall of A_BIST_EN right after a BIST access is not reported.
//
// No input of a port may change within its hold window after a rising clock
// edge at which that port's memory enable was high. Such a change ends the
// run with BENCH FAIL and the message SRAM HOLD.

module RM_IHPSG13_1P_512x64_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [8:0]  A_ADDR,
  input  logic [63:0] A_DIN,
  input  logic        A_DLY,
  output logic [63:0] A_DOUT,
  input  logic [63:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [8:0]  A_BIST_ADDR,
  input  logic [63:0] A_BIST_DIN,
  input  logic [63:0] A_BIST_BM
);

  localparam int WIDTH = 64;
  localparam int WORDS = 512;

  // ---------------------------------------------------------------------------
  // Fault selection
  // ---------------------------------------------------------------------------

  typedef enum int {NONE, STUCK0, STUCK1, AND_BRIDGE, STATE_COUPLING} fault_t;

  fault_t fault_kind    = NONE;
  int     fault_address = 0;
  int     fault_bit     = 0;

  function automatic string without_brackets(input string text);
    string result = "";
    for (int i = 0; i < text.len(); i++)
      if (text[i] != "[" && text[i] != "]") result = {result, text.substr(i, i)};
    return result;
  endfunction

  // The parts of PATH between dots must appear in the instance path in order.
  // A flattened netlist renames hierarchical instances (u_sram0 may become
  // u_u_sram0.u_macro), so each part is searched as a substring.
  function automatic bit contains(input string text, input string part);
    int start = 0;
    int from = 0;
    string piece;
    for (int end_at = 0; end_at <= part.len(); end_at++) begin
      if (end_at == part.len() || part[end_at] == ".") begin
        piece = part.substr(from, end_at - 1);
        while (start + piece.len() <= text.len() && text.substr(start, start + piece.len() - 1) != piece)
          start++;
        if (start + piece.len() > text.len()) return 1'b0;
        start += piece.len();
        from = end_at + 1;
      end
    end
    return 1'b1;
  endfunction

  initial begin
    string setting;
    string fields[$];
    string here;
    int    start;
    if ($value$plusargs("sram_fault=%s", setting)) begin
      start = 0;
      for (int i = 0; i <= setting.len(); i++)
        if (i == setting.len() || setting[i] == ":") begin
          fields.push_back(setting.substr(start, i - 1));
          start = i + 1;
        end
      if (fields.size() != 4) $fatal(1, "+sram_fault=%s is not PATH:KIND:ADDRESS:BIT", setting);
      here = without_brackets($sformatf("%m"));
      if (contains(here, fields[0])) begin
        case (fields[1])
          "stuck0":         fault_kind = STUCK0;
          "stuck1":         fault_kind = STUCK1;
          "and_bridge":     fault_kind = AND_BRIDGE;
          "state_coupling": fault_kind = STATE_COUPLING;
          default:          $fatal(1, "+sram_fault: unknown kind %s", fields[1]);
        endcase
        fault_address = fields[2].atoi();
        fault_bit     = fields[3].atoi();
        if (fault_address < 0 || fault_address >= WORDS || fault_bit < 0
            || fault_bit + ((fault_kind == AND_BRIDGE || fault_kind == STATE_COUPLING) ? 1 : 0) >= WIDTH)
          $fatal(1, "+sram_fault=%s lies outside the array", setting);
        $display("SRAM FAULT %s at address %0d bit %0d in %m", fields[1], fault_address, fault_bit);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Array
  // ---------------------------------------------------------------------------

  logic [WIDTH-1:0] memory [0:WORDS-1];
  logic [WIDTH-1:0] read_q;

  function automatic logic [WIDTH-1:0] cells(input logic [8:0] address);
    logic [WIDTH-1:0] word = memory[address];
    logic             low;
    logic             high;
    if (fault_kind == NONE || int'(address) != fault_address) return word;
    low  = word[fault_bit];
    high = (fault_bit + 1 < WIDTH) ? word[fault_bit + 1] : 1'b0;
    case (fault_kind)
      STUCK0:         word[fault_bit] = 1'b0;
      STUCK1:         word[fault_bit] = 1'b1;
      AND_BRIDGE:     begin
                        word[fault_bit]     = low & high;
                        word[fault_bit + 1] = low & high;
                      end
      STATE_COUPLING: word[fault_bit + 1] = high & ~low;
      default:        ;
    endcase
    return word;
  endfunction

  // Port selection
  logic             clock;
  logic             enable;
  logic             write;
  logic             read;
  logic [8:0]       address;
  logic [WIDTH-1:0] data;
  logic [WIDTH-1:0] mask;

  assign clock   = A_BIST_EN ? A_BIST_CLK  : A_CLK;
  assign enable  = A_BIST_EN ? A_BIST_MEN  : A_MEN;
  assign write   = A_BIST_EN ? A_BIST_WEN  : A_WEN;
  assign read    = A_BIST_EN ? A_BIST_REN  : A_REN;
  assign address = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  assign data    = A_BIST_EN ? A_BIST_DIN  : A_DIN;
  assign mask    = A_BIST_EN ? A_BIST_BM   : A_BM;

  always @(posedge clock) begin
    logic [WIDTH-1:0] merged;
    if (enable && write) begin
      merged = (cells(address) & ~mask) | (data & mask);
      memory[address] <= merged;
      if (read) read_q <= merged;
    end else if (enable && read) begin
      read_q <= cells(address);
    end
  end

  assign A_DOUT = read_q;

  // ---------------------------------------------------------------------------
  // Enable rule around BIST_EN changes
  // ---------------------------------------------------------------------------

  bit   guard_started = 1'b0;
  logic last_bist_en;
  logic last_men;
  logic last_bist_men;

  always @(posedge A_CLK) begin
    if (guard_started && A_BIST_EN != last_bist_en
        && (A_MEN || last_men || A_BIST_MEN || (last_bist_men && A_BIST_EN)))
      $error("SRAM GUARD %m: A_BIST_EN %b -> %b with A_MEN %b -> %b and A_BIST_MEN %b -> %b",
             last_bist_en, A_BIST_EN, last_men, A_MEN, last_bist_men, A_BIST_MEN);
    guard_started = 1'b1;
    last_bist_en  = A_BIST_EN;
    last_men      = A_MEN;
    last_bist_men = A_BIST_MEN;
  end

  // ---------------------------------------------------------------------------
  // Hold windows after an enabled edge
  // ---------------------------------------------------------------------------

  // Largest hold_rising of each pin in the kit's Liberty of this macro at
  // slow_1p08V_125C, in ns, the same for both ports. A change in the time
  // step of the edge is the zero-delay update of the registers behind the
  // pin and is not reported.
  localparam realtime HOLD_MEN     = 0.9074;
  localparam realtime HOLD_WEN     = 0.9113;
  localparam realtime HOLD_REN     = 0.9387;
  localparam realtime HOLD_ADDRESS = 1.3801;
  localparam realtime HOLD_DATA    = 1.2178;

  string   instance_path;
  bit      access_open      = 1'b0;
  bit      bist_access_open = 1'b0;
  realtime access_edge      = 0.0;
  realtime bist_access_edge = 0.0;

  initial instance_path = $sformatf("%m");

  always @(posedge A_CLK) begin
    access_open = A_MEN;
    access_edge = $realtime;
  end

  always @(posedge A_BIST_CLK) begin
    bist_access_open = A_BIST_MEN;
    bist_access_edge = $realtime;
  end

  function automatic void hold_check(input string pin, input bit open, input realtime edge_time,
                                     input realtime window);
    realtime after = $realtime - edge_time;
    if (open && after > 0.0 && after < window) begin
      $display("BENCH FAIL: SRAM HOLD %s at %0.3f ns: %s changed %0.3f ns after an enabled clock edge, inside its hold of %0.2f ns",
               instance_path, $realtime, pin, after, window);
      $error("SRAM HOLD %s: %s changed %0.3f ns after the edge at %0.3f ns", instance_path, pin, after, edge_time);
      $finish;
    end
  endfunction

  // Functional port
  always @(A_MEN)  hold_check("A_MEN", access_open, access_edge, HOLD_MEN);
  always @(A_WEN)  hold_check("A_WEN", access_open, access_edge, HOLD_WEN);
  always @(A_REN)  hold_check("A_REN", access_open, access_edge, HOLD_REN);
  always @(A_ADDR) hold_check("A_ADDR", access_open, access_edge, HOLD_ADDRESS);
  always @(A_DIN)  hold_check("A_DIN", access_open, access_edge, HOLD_DATA);
  always @(A_BM)   hold_check("A_BM", access_open, access_edge, HOLD_DATA);

  // BIST port
  always @(A_BIST_MEN)  hold_check("A_BIST_MEN", bist_access_open, bist_access_edge, HOLD_MEN);
  always @(A_BIST_WEN)  hold_check("A_BIST_WEN", bist_access_open, bist_access_edge, HOLD_WEN);
  always @(A_BIST_REN)  hold_check("A_BIST_REN", bist_access_open, bist_access_edge, HOLD_REN);
  always @(A_BIST_ADDR) hold_check("A_BIST_ADDR", bist_access_open, bist_access_edge, HOLD_ADDRESS);
  always @(A_BIST_DIN)  hold_check("A_BIST_DIN", bist_access_open, bist_access_edge, HOLD_DATA);
  always @(A_BIST_BM)   hold_check("A_BIST_BM", bist_access_open, bist_access_edge, HOLD_DATA);

endmodule
