module mcr_fit_solver
  import mcr_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     scan_en,
  input  logic                     start,
  input  logic                     few_points,
  output logic                     done,
  output logic                     fallback,

  // cardiac points
  input  logic [7:0]               point_mask,
  output logic [2:0]               point_index,
  input  logic [7:0]               point_weight,
  input  logic [13:0]              point_x,
  input  logic [13:0]              point_y,
  input  logic [13:0]              point_u,
  input  logic [13:0]              point_v,

  // settings and the old entry
  input  logic [31:0]              det_threshold,
  input  logic [2:0]               update_shift,
  input  logic signed [7:0]        resp_dy,
  input  logic signed [15:0]       resp_scale_x,
  input  logic signed [15:0]       resp_scale_y,
  input  logic [ENTRY_WIDTH-1:0]   old_entry,
  output logic [ENTRY_WIDTH-2:0]   coefficients
);

  localparam int WIDTH = 56;
  localparam int NARROW = 26;

  // operations
  localparam logic [4:0] OP_END = 5'd0;
  localparam logic [4:0] OP_MOV = 5'd1;
  localparam logic [4:0] OP_ADD = 5'd2;
  localparam logic [4:0] OP_SUB = 5'd3;
  localparam logic [4:0] OP_SHL = 5'd4;
  localparam logic [4:0] OP_SHR = 5'd5;
  localparam logic [4:0] OP_ABSOR = 5'd6;
  localparam logic [4:0] OP_NORM = 5'd7;
  localparam logic [4:0] OP_SAT = 5'd8;
  localparam logic [4:0] OP_TEST = 5'd9;
  localparam logic [4:0] OP_MUL = 5'd10;
  localparam logic [4:0] OP_DIVF = 5'd11;
  localparam logic [4:0] OP_DIVR = 5'd12;
  localparam logic [4:0] OP_JMP = 5'd13;
  localparam logic [4:0] OP_BRF = 5'd14;
  localparam logic [4:0] OP_PINIT = 5'd15;
  localparam logic [4:0] OP_PNEXT = 5'd16;

  // registers, 0 to 10 wide and 11 to 24 narrow
  localparam logic [5:0] PXX = 6'd0;
  localparam logic [5:0] PXY = 6'd1;
  localparam logic [5:0] PYY = 6'd2;
  localparam logic [5:0] PXU = 6'd3;
  localparam logic [5:0] PYU = 6'd4;
  localparam logic [5:0] PXV = 6'd5;
  localparam logic [5:0] PYV = 6'd6;
  localparam logic [5:0] T1 = 6'd7;
  localparam logic [5:0] T2 = 6'd8;
  localparam logic [5:0] T3 = 6'd9;
  localparam logic [5:0] T4 = 6'd10;
  localparam logic [5:0] S = 6'd11;
  localparam logic [5:0] RX = 6'd12;
  localparam logic [5:0] RY = 6'd13;
  localparam logic [5:0] RU = 6'd14;
  localparam logic [5:0] RV = 6'd15;
  localparam logic [5:0] QX = 6'd16;
  localparam logic [5:0] QY = 6'd17;
  localparam logic [5:0] QU = 6'd18;
  localparam logic [5:0] QV = 6'd19;
  localparam logic [5:0] SH = 6'd20;
  localparam logic [5:0] XC = 6'd21;
  localparam logic [5:0] YC = 6'd22;
  localparam logic [5:0] UC = 6'd23;
  localparam logic [5:0] VC = 6'd24;
  localparam int WIDE_COUNT = 11;
  localparam int NARROW_COUNT = 14;

  // other sources
  localparam logic [5:0] ZERO = 6'd25;
  localparam logic [5:0] W = 6'd26;
  localparam logic [5:0] X = 6'd27;
  localparam logic [5:0] Y = 6'd28;
  localparam logic [5:0] U = 6'd29;
  localparam logic [5:0] V = 6'd30;
  localparam logic [5:0] REM = 6'd31;
  localparam logic [5:0] THR = 6'd32;
  localparam logic [5:0] KSH = 6'd33;
  localparam logic [5:0] DY = 6'd34;
  localparam logic [5:0] SCX = 6'd35;
  localparam logic [5:0] SCY = 6'd36;
  localparam logic [5:0] OLDA = 6'd37;
  localparam logic [5:0] OLDB = 6'd38;
  localparam logic [5:0] OLDC = 6'd39;
  localparam logic [5:0] OLDD = 6'd40;
  localparam logic [5:0] OLDE = 6'd41;
  localparam logic [5:0] OLDF = 6'd42;
  localparam logic [5:0] C2 = 6'd43;
  localparam logic [5:0] C4 = 6'd44;
  localparam logic [5:0] C14 = 6'd45;
  localparam logic [5:0] C16 = 6'd46;
  localparam logic [5:0] C18 = 6'd47;
  localparam logic [5:0] C25 = 6'd48;
  localparam logic [5:0] C26 = 6'd49;
  localparam logic [5:0] C42 = 6'd50;
  localparam logic [5:0] ONE = 6'd51;
  localparam logic [5:0] C8 = 6'd52;

  // program labels
  localparam logic [7:0] SUMS = 8'd6;
  localparam logic [7:0] CENTROID = 8'd17;
  localparam logic [7:0] MOMENTS = 8'd48;
  localparam logic [7:0] NORMALISE = 8'd70;
  localparam logic [7:0] IDENTITY = 8'd135;
  localparam logic [7:0] TRANSLATE = 8'd139;

  typedef struct packed {
    logic [4:0] op;
    logic [5:0] dst;
    logic [5:0] a;
    logic [5:0] b;
    logic [7:0] target;
  } instruction_t;

  function automatic instruction_t code(logic [4:0] op, logic [5:0] dst, logic [5:0] a, logic [5:0] b, logic [7:0] target);
    code = '{op: op, dst: dst, a: a, b: b, target: target};
  endfunction

  logic [7:0]   pc;
  instruction_t lower_word;
  instruction_t upper_word;
  instruction_t lower_half;
  instruction_t upper_half;
  logic         upper_selected;

  // microcode
  function automatic instruction_t microcode(logic [7:0] address);
    instruction_t word;
    case (address)
      // weighted sums
      8'd0: word = code(OP_MOV, S, ZERO, ZERO, 8'd0);
      8'd1: word = code(OP_MOV, RX, ZERO, ZERO, 8'd0);
      8'd2: word = code(OP_MOV, RY, ZERO, ZERO, 8'd0);
      8'd3: word = code(OP_MOV, RU, ZERO, ZERO, 8'd0);
      8'd4: word = code(OP_MOV, RV, ZERO, ZERO, 8'd0);
      8'd5: word = code(OP_PINIT, ZERO, ZERO, ZERO, 8'd0);
      8'd6: word = code(OP_PNEXT, ZERO, ZERO, ZERO, CENTROID);
      8'd7: word = code(OP_ADD, S, S, W, 8'd0);
      8'd8: word = code(OP_MUL, T1, X, W, 8'd0);
      8'd9: word = code(OP_ADD, RX, RX, T1, 8'd0);
      8'd10: word = code(OP_MUL, T1, Y, W, 8'd0);
      8'd11: word = code(OP_ADD, RY, RY, T1, 8'd0);
      8'd12: word = code(OP_MUL, T1, U, W, 8'd0);
      8'd13: word = code(OP_ADD, RU, RU, T1, 8'd0);
      8'd14: word = code(OP_MUL, T1, V, W, 8'd0);
      8'd15: word = code(OP_ADD, RV, RV, T1, 8'd0);
      8'd16: word = code(OP_JMP, ZERO, ZERO, ZERO, SUMS);

      // integer centroids and remainders
      8'd17: word = code(OP_DIVF, RX, RX, S, 8'd0);
      8'd18: word = code(OP_MOV, QX, REM, ZERO, 8'd0);
      8'd19: word = code(OP_DIVF, RY, RY, S, 8'd0);
      8'd20: word = code(OP_MOV, QY, REM, ZERO, 8'd0);
      8'd21: word = code(OP_DIVF, RU, RU, S, 8'd0);
      8'd22: word = code(OP_MOV, QU, REM, ZERO, 8'd0);
      8'd23: word = code(OP_DIVF, RV, RV, S, 8'd0);
      8'd24: word = code(OP_MOV, QV, REM, ZERO, 8'd0);
      8'd25: word = code(OP_BRF, ZERO, ZERO, ZERO, IDENTITY);

      // moments start from the centroid corrections
      8'd26: word = code(OP_MUL, T1, QX, QX, 8'd0);
      8'd27: word = code(OP_DIVR, T1, T1, S, 8'd0);
      8'd28: word = code(OP_SUB, PXX, ZERO, T1, 8'd0);
      8'd29: word = code(OP_MUL, T1, QX, QY, 8'd0);
      8'd30: word = code(OP_DIVR, T1, T1, S, 8'd0);
      8'd31: word = code(OP_SUB, PXY, ZERO, T1, 8'd0);
      8'd32: word = code(OP_MUL, T1, QY, QY, 8'd0);
      8'd33: word = code(OP_DIVR, T1, T1, S, 8'd0);
      8'd34: word = code(OP_SUB, PYY, ZERO, T1, 8'd0);
      8'd35: word = code(OP_MUL, T1, QX, QU, 8'd0);
      8'd36: word = code(OP_DIVR, T1, T1, S, 8'd0);
      8'd37: word = code(OP_SUB, PXU, ZERO, T1, 8'd0);
      8'd38: word = code(OP_MUL, T1, QY, QU, 8'd0);
      8'd39: word = code(OP_DIVR, T1, T1, S, 8'd0);
      8'd40: word = code(OP_SUB, PYU, ZERO, T1, 8'd0);
      8'd41: word = code(OP_MUL, T1, QX, QV, 8'd0);
      8'd42: word = code(OP_DIVR, T1, T1, S, 8'd0);
      8'd43: word = code(OP_SUB, PXV, ZERO, T1, 8'd0);
      8'd44: word = code(OP_MUL, T1, QY, QV, 8'd0);
      8'd45: word = code(OP_DIVR, T1, T1, S, 8'd0);
      8'd46: word = code(OP_SUB, PYV, ZERO, T1, 8'd0);
      8'd47: word = code(OP_PINIT, ZERO, ZERO, ZERO, 8'd0);

      // centred second moments
      8'd48: word = code(OP_PNEXT, ZERO, ZERO, ZERO, NORMALISE);
      8'd49: word = code(OP_SUB, XC, X, RX, 8'd0);
      8'd50: word = code(OP_SUB, YC, Y, RY, 8'd0);
      8'd51: word = code(OP_SUB, UC, U, RU, 8'd0);
      8'd52: word = code(OP_SUB, VC, V, RV, 8'd0);
      8'd53: word = code(OP_MUL, T2, XC, W, 8'd0);
      8'd54: word = code(OP_MUL, T1, T2, XC, 8'd0);
      8'd55: word = code(OP_ADD, PXX, PXX, T1, 8'd0);
      8'd56: word = code(OP_MUL, T1, T2, YC, 8'd0);
      8'd57: word = code(OP_ADD, PXY, PXY, T1, 8'd0);
      8'd58: word = code(OP_MUL, T1, T2, UC, 8'd0);
      8'd59: word = code(OP_ADD, PXU, PXU, T1, 8'd0);
      8'd60: word = code(OP_MUL, T1, T2, VC, 8'd0);
      8'd61: word = code(OP_ADD, PXV, PXV, T1, 8'd0);
      8'd62: word = code(OP_MUL, T2, YC, W, 8'd0);
      8'd63: word = code(OP_MUL, T1, T2, YC, 8'd0);
      8'd64: word = code(OP_ADD, PYY, PYY, T1, 8'd0);
      8'd65: word = code(OP_MUL, T1, T2, UC, 8'd0);
      8'd66: word = code(OP_ADD, PYU, PYU, T1, 8'd0);
      8'd67: word = code(OP_MUL, T1, T2, VC, 8'd0);
      8'd68: word = code(OP_ADD, PYV, PYV, T1, 8'd0);
      8'd69: word = code(OP_JMP, ZERO, ZERO, ZERO, MOMENTS);

      // common shift of the moments
      8'd70: word = code(OP_MOV, T1, ZERO, ZERO, 8'd0);
      8'd71: word = code(OP_ABSOR, T1, T1, PXX, 8'd0);
      8'd72: word = code(OP_ABSOR, T1, T1, PXY, 8'd0);
      8'd73: word = code(OP_ABSOR, T1, T1, PYY, 8'd0);
      8'd74: word = code(OP_ABSOR, T1, T1, PXU, 8'd0);
      8'd75: word = code(OP_ABSOR, T1, T1, PYU, 8'd0);
      8'd76: word = code(OP_ABSOR, T1, T1, PXV, 8'd0);
      8'd77: word = code(OP_ABSOR, T1, T1, PYV, 8'd0);
      8'd78: word = code(OP_NORM, SH, T1, C25, 8'd0);
      8'd79: word = code(OP_SHR, PXX, PXX, SH, 8'd0);
      8'd80: word = code(OP_SHR, PXY, PXY, SH, 8'd0);
      8'd81: word = code(OP_SHR, PYY, PYY, SH, 8'd0);
      8'd82: word = code(OP_SHR, PXU, PXU, SH, 8'd0);
      8'd83: word = code(OP_SHR, PYU, PYU, SH, 8'd0);
      8'd84: word = code(OP_SHR, PXV, PXV, SH, 8'd0);
      8'd85: word = code(OP_SHR, PYV, PYV, SH, 8'd0);

      // determinant against the threshold
      8'd86: word = code(OP_MUL, T1, PXX, PYY, 8'd0);
      8'd87: word = code(OP_MUL, T2, PXY, PXY, 8'd0);
      8'd88: word = code(OP_SUB, T3, T1, T2, 8'd0);
      8'd89: word = code(OP_SHL, T1, THR, C16, 8'd0);
      8'd90: word = code(OP_ADD, T2, SH, SH, 8'd0);
      8'd91: word = code(OP_SHR, T1, T1, T2, 8'd0);
      8'd92: word = code(OP_TEST, ZERO, T3, T1, 8'd0);
      8'd93: word = code(OP_ADD, T1, PXX, PYY, 8'd0);
      8'd94: word = code(OP_SHL, T1, T1, C2, 8'd0);
      8'd95: word = code(OP_ADD, T1, T1, C8, 8'd0);
      8'd96: word = code(OP_TEST, ZERO, T3, T1, 8'd0);
      8'd97: word = code(OP_BRF, ZERO, ZERO, ZERO, IDENTITY);

      // cramer numerators
      8'd98: word = code(OP_MUL, T1, PXU, PYY, 8'd0);
      8'd99: word = code(OP_MUL, T2, PYU, PXY, 8'd0);
      8'd100: word = code(OP_SUB, T1, T1, T2, 8'd0);
      8'd101: word = code(OP_MUL, T2, PYU, PXX, 8'd0);
      8'd102: word = code(OP_MUL, T4, PXU, PXY, 8'd0);
      8'd103: word = code(OP_SUB, PYU, T2, T4, 8'd0);
      8'd104: word = code(OP_MOV, PXU, T1, ZERO, 8'd0);
      8'd105: word = code(OP_MUL, T1, PXV, PYY, 8'd0);
      8'd106: word = code(OP_MUL, T2, PYV, PXY, 8'd0);
      8'd107: word = code(OP_SUB, T1, T1, T2, 8'd0);
      8'd108: word = code(OP_MUL, T2, PYV, PXX, 8'd0);
      8'd109: word = code(OP_MUL, T4, PXV, PXY, 8'd0);
      8'd110: word = code(OP_SUB, PYV, T2, T4, 8'd0);
      8'd111: word = code(OP_MOV, PXV, T1, ZERO, 8'd0);

      // linear coefficients
      8'd112: word = code(OP_NORM, SH, T3, C26, 8'd0);
      8'd113: word = code(OP_SHR, T3, T3, SH, 8'd0);
      8'd114: word = code(OP_SHR, PXU, PXU, SH, 8'd0);
      8'd115: word = code(OP_SAT, PXU, PXU, C42, 8'd0);
      8'd116: word = code(OP_SHL, PXU, PXU, C14, 8'd0);
      8'd117: word = code(OP_DIVR, PXU, PXU, T3, 8'd0);
      8'd118: word = code(OP_SAT, PXU, PXU, C18, 8'd0);
      8'd119: word = code(OP_SHR, PYU, PYU, SH, 8'd0);
      8'd120: word = code(OP_SAT, PYU, PYU, C42, 8'd0);
      8'd121: word = code(OP_SHL, PYU, PYU, C14, 8'd0);
      8'd122: word = code(OP_DIVR, PYU, PYU, T3, 8'd0);
      8'd123: word = code(OP_SAT, PYU, PYU, C18, 8'd0);
      8'd124: word = code(OP_SHR, PXV, PXV, SH, 8'd0);
      8'd125: word = code(OP_SAT, PXV, PXV, C42, 8'd0);
      8'd126: word = code(OP_SHL, PXV, PXV, C14, 8'd0);
      8'd127: word = code(OP_DIVR, PXV, PXV, T3, 8'd0);
      8'd128: word = code(OP_SAT, PXV, PXV, C18, 8'd0);
      8'd129: word = code(OP_SHR, PYV, PYV, SH, 8'd0);
      8'd130: word = code(OP_SAT, PYV, PYV, C42, 8'd0);
      8'd131: word = code(OP_SHL, PYV, PYV, C14, 8'd0);
      8'd132: word = code(OP_DIVR, PYV, PYV, T3, 8'd0);
      8'd133: word = code(OP_SAT, PYV, PYV, C18, 8'd0);
      8'd134: word = code(OP_JMP, ZERO, ZERO, ZERO, TRANSLATE);

      // translation only
      8'd135: word = code(OP_MOV, PXU, ONE, ZERO, 8'd0);
      8'd136: word = code(OP_MOV, PYU, ZERO, ZERO, 8'd0);
      8'd137: word = code(OP_MOV, PXV, ZERO, ZERO, 8'd0);
      8'd138: word = code(OP_MOV, PYV, ONE, ZERO, 8'd0);

      // offsets through the centroid
      8'd139: word = code(OP_MUL, T1, RX, S, 8'd0);
      8'd140: word = code(OP_ADD, T1, T1, QX, 8'd0);
      8'd141: word = code(OP_MUL, T2, RY, S, 8'd0);
      8'd142: word = code(OP_ADD, T2, T2, QY, 8'd0);
      8'd143: word = code(OP_SHL, SH, S, C2, 8'd0);
      8'd144: word = code(OP_MUL, T3, RU, S, 8'd0);
      8'd145: word = code(OP_ADD, T3, T3, QU, 8'd0);
      8'd146: word = code(OP_SHL, T3, T3, C14, 8'd0);
      8'd147: word = code(OP_MUL, T4, PXU, T1, 8'd0);
      8'd148: word = code(OP_SUB, T3, T3, T4, 8'd0);
      8'd149: word = code(OP_MUL, T4, PYU, T2, 8'd0);
      8'd150: word = code(OP_SUB, T3, T3, T4, 8'd0);
      8'd151: word = code(OP_DIVR, T3, T3, SH, 8'd0);
      8'd152: word = code(OP_MUL, T4, DY, SCX, 8'd0);
      8'd153: word = code(OP_SHL, T4, T4, C4, 8'd0);
      8'd154: word = code(OP_ADD, T3, T3, T4, 8'd0);
      8'd155: word = code(OP_SAT, PXX, T3, C26, 8'd0);
      8'd156: word = code(OP_MUL, T3, RV, S, 8'd0);
      8'd157: word = code(OP_ADD, T3, T3, QV, 8'd0);
      8'd158: word = code(OP_SHL, T3, T3, C14, 8'd0);
      8'd159: word = code(OP_MUL, T4, PXV, T1, 8'd0);
      8'd160: word = code(OP_SUB, T3, T3, T4, 8'd0);
      8'd161: word = code(OP_MUL, T4, PYV, T2, 8'd0);
      8'd162: word = code(OP_SUB, T3, T3, T4, 8'd0);
      8'd163: word = code(OP_DIVR, T3, T3, SH, 8'd0);
      8'd164: word = code(OP_MUL, T4, DY, SCY, 8'd0);
      8'd165: word = code(OP_SHL, T4, T4, C4, 8'd0);
      8'd166: word = code(OP_ADD, T3, T3, T4, 8'd0);
      8'd167: word = code(OP_SAT, PYY, T3, C26, 8'd0);

      // update against the old entry
      8'd168: word = code(OP_SUB, T1, PXU, OLDA, 8'd0);
      8'd169: word = code(OP_SHR, T1, T1, KSH, 8'd0);
      8'd170: word = code(OP_ADD, PXU, T1, OLDA, 8'd0);
      8'd171: word = code(OP_SUB, T1, PYU, OLDB, 8'd0);
      8'd172: word = code(OP_SHR, T1, T1, KSH, 8'd0);
      8'd173: word = code(OP_ADD, PYU, T1, OLDB, 8'd0);
      8'd174: word = code(OP_SUB, T1, PXX, OLDC, 8'd0);
      8'd175: word = code(OP_SHR, T1, T1, KSH, 8'd0);
      8'd176: word = code(OP_ADD, PXX, T1, OLDC, 8'd0);
      8'd177: word = code(OP_SUB, T1, PXV, OLDD, 8'd0);
      8'd178: word = code(OP_SHR, T1, T1, KSH, 8'd0);
      8'd179: word = code(OP_ADD, PXV, T1, OLDD, 8'd0);
      8'd180: word = code(OP_SUB, T1, PYV, OLDE, 8'd0);
      8'd181: word = code(OP_SHR, T1, T1, KSH, 8'd0);
      8'd182: word = code(OP_ADD, PYV, T1, OLDE, 8'd0);
      8'd183: word = code(OP_SUB, T1, PYY, OLDF, 8'd0);
      8'd184: word = code(OP_SHR, T1, T1, KSH, 8'd0);
      8'd185: word = code(OP_ADD, PYY, T1, OLDF, 8'd0);
      default: word = code(OP_END, ZERO, ZERO, ZERO, 8'd0);
    endcase
    return word;
  endfunction

  assign lower_word = microcode({1'b0, pc[6:0]});
  assign upper_word = microcode({1'b1, pc[6:0]});

  // sequencer states
  localparam logic [2:0] IDLE = 3'd0;
  localparam logic [2:0] FETCH = 3'd1;
  localparam logic [2:0] READ = 3'd2;
  localparam logic [2:0] EXECUTE = 3'd3;
  localparam logic [2:0] WAIT = 3'd4;
  localparam logic [2:0] WRITE = 3'd5;
  localparam logic [2:0] DECODE = 3'd6;

  logic [2:0]               state;
  instruction_t             current;
  logic [WIDTH-1:0]         wide [WIDE_COUNT];
  logic [NARROW-1:0]        narrow [NARROW_COUNT];
  logic signed [WIDTH-1:0]  operand_a;
  logic signed [WIDTH-1:0]  operand_b;
  logic signed [WIDTH-1:0]  result;
  logic [3:0]               next_point;

  // multiplier and divider
  logic                     multiply_start;
  logic                     multiply_done;
  logic signed [51:0]       product;
  logic                     divide_start;
  logic                     divide_done;
  logic signed [WIDTH-1:0]  divide_quotient;
  logic [26:0]              divide_remainder;

  // old entry fields
  logic signed [17:0] old_a;
  logic signed [17:0] old_b;
  logic signed [25:0] old_c;
  logic signed [17:0] old_d;
  logic signed [17:0] old_e;
  logic signed [25:0] old_f;

  assign old_a = old_entry[123:106];
  assign old_b = old_entry[105:88];
  assign old_c = old_entry[87:62];
  assign old_d = old_entry[61:44];
  assign old_e = old_entry[43:26];
  assign old_f = old_entry[25:0];

  // operand sources, registers on both ports and the rest split between them
  function automatic logic signed [WIDTH-1:0] register_value(logic [5:0] select);
    if (select < 6'(WIDE_COUNT)) begin
      return wide[select[3:0]];
    end else if (select < 6'(WIDE_COUNT + NARROW_COUNT)) begin
      return WIDTH'($signed(narrow[narrow_index(select)]));
    end
    return '0;
  endfunction

  function automatic logic [3:0] narrow_index(logic [5:0] select);
    logic [5:0] offset;
    offset = select - 6'(WIDE_COUNT);
    return (offset < 6'(NARROW_COUNT)) ? offset[3:0] : 4'd0;
  endfunction

  function automatic logic signed [WIDTH-1:0] source_a(logic [5:0] select);
    case (select)
      X: return WIDTH'(point_x);
      Y: return WIDTH'(point_y);
      U: return WIDTH'(point_u);
      V: return WIDTH'(point_v);
      REM: return WIDTH'(divide_remainder);
      THR: return WIDTH'(det_threshold);
      DY: return WIDTH'(resp_dy);
      ONE: return WIDTH'(16384);
      default: return register_value(select);
    endcase
  endfunction

  function automatic logic signed [WIDTH-1:0] source_b(logic [5:0] select);
    case (select)
      W: return WIDTH'(point_weight);
      KSH: return WIDTH'(update_shift);
      SCX: return WIDTH'(resp_scale_x);
      SCY: return WIDTH'(resp_scale_y);
      OLDA: return WIDTH'(old_a);
      OLDB: return WIDTH'(old_b);
      OLDC: return WIDTH'(old_c);
      OLDD: return WIDTH'(old_d);
      OLDE: return WIDTH'(old_e);
      OLDF: return WIDTH'(old_f);
      C2: return WIDTH'(2);
      C4: return WIDTH'(4);
      C8: return WIDTH'(8);
      C14: return WIDTH'(14);
      C16: return WIDTH'(16);
      C18: return WIDTH'(18);
      C25: return WIDTH'(25);
      C26: return WIDTH'(26);
      C42: return WIDTH'(42);
      default: return register_value(select);
    endcase
  endfunction

  assign multiply_start = (state == EXECUTE) && (current.op == OP_MUL);
  assign divide_start = (state == EXECUTE) && ((current.op == OP_DIVF) || (current.op == OP_DIVR));

  mcr_fit_multiplier u_multiplier (
    .clk          (clk),
    .rst          (rst),
    .start        (multiply_start),
    .multiplicand (operand_a[25:0]),
    .multiplier   (operand_b[25:0]),
    .done         (multiply_done),
    .product      (product)
  );

  mcr_fit_divider u_divider (
    .clk       (clk),
    .rst       (rst),
    .start     (divide_start),
    .round     (current.op == OP_DIVR),
    .dividend  (operand_a),
    .divisor   (operand_b[26:0]),
    .done      (divide_done),
    .quotient  (divide_quotient),
    .remainder (divide_remainder)
  );

  // single-cycle operations
  logic signed [WIDTH-1:0] sum;
  logic signed [WIDTH-1:0] difference;
  logic signed [WIDTH-1:0] magnitude_b;
  logic [6:0]              length_a;
  logic [6:0]              excess;
  logic signed [WIDTH-1:0] saturated;
  logic signed [WIDTH-1:0] alu;
  logic                    below;

  assign sum = operand_a + operand_b;
  assign difference = operand_a - operand_b;
  assign magnitude_b = operand_b[WIDTH-1] ? -operand_b : operand_b;
  assign excess = length_a - operand_b[6:0];
  assign below = (operand_a <= 0) || (operand_a < operand_b);

  always_comb begin
    length_a = '0;
    for (int i = 0; i < WIDTH; i++) begin
      if (operand_a[i]) begin
        length_a = 7'(i + 1);
      end
    end
  end

  function automatic logic signed [WIDTH-1:0] clip(logic signed [WIDTH-1:0] value, int bits);
    logic signed [WIDTH-1:0] high;
    logic signed [WIDTH-1:0] low;
    high = (WIDTH'(1) <<< (bits - 1)) - 1;
    low = -(WIDTH'(1) <<< (bits - 1));
    if (value > high) begin
      return high;
    end else if (value < low) begin
      return low;
    end
    return value;
  endfunction

  always_comb begin
    case (operand_b[5:0])
      6'd18: saturated = clip(operand_a, 18);
      6'd26: saturated = clip(operand_a, 26);
      default: saturated = clip(operand_a, 42);
    endcase
  end

  always_comb begin
    case (current.op)
      OP_ADD: alu = sum;
      OP_SUB: alu = difference;
      OP_SHL: alu = operand_a <<< operand_b[5:0];
      OP_SHR: alu = operand_a >>> operand_b[5:0];
      OP_ABSOR: alu = operand_a | magnitude_b;
      OP_NORM: alu = excess[6] ? '0 : WIDTH'(excess);
      OP_SAT: alu = saturated;
      default: alu = operand_a;
    endcase
  end

  // sequencer
  logic [7:0] candidates;
  logic [2:0] first_candidate;

  assign candidates = point_mask & (8'hFF << next_point);

  always_comb begin
    first_candidate = '0;
    for (int i = 7; i >= 0; i--) begin
      if (candidates[i]) begin
        first_candidate = 3'(i);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      done <= 1'b0;
      pc <= '0;
    end else begin
      done <= 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            state <= FETCH;
            pc <= '0;
          end
        end
        FETCH: begin
          state <= DECODE;
        end
        DECODE: begin
          state <= READ;
        end
        READ: begin
          state <= EXECUTE;
        end
        EXECUTE: begin
          case (current.op)
            OP_END: begin
              state <= IDLE;
              done <= 1'b1;
            end
            OP_JMP: begin
              state <= FETCH;
              pc <= current.target;
            end
            OP_BRF: begin
              state <= FETCH;
              pc <= fallback ? current.target : pc + 8'd1;
            end
            OP_PNEXT: begin
              state <= FETCH;
              pc <= (candidates == '0) ? current.target : pc + 8'd1;
            end
            OP_PINIT, OP_TEST: begin
              state <= FETCH;
              pc <= pc + 8'd1;
            end
            OP_MUL, OP_DIVF, OP_DIVR: begin
              state <= WAIT;
            end
            default: begin
              state <= WRITE;
            end
          endcase
        end
        WAIT: begin
          if (multiply_done || divide_done) begin
            state <= WRITE;
          end
        end
        default: begin
          state <= FETCH;
          pc <= pc + 8'd1;
        end
      endcase
    end
  end

  // instruction, operands and flags

  // the microcode is read in two steps, both halves then the choice, and its registers follow pc
  // without an enable, because pc only moves on the way into FETCH and current is first read in READ
  always_ff @(posedge clk) begin
    lower_half <= lower_word;
    upper_half <= upper_word;
    upper_selected <= pc[7];
    current <= upper_selected ? upper_half : lower_half;
  end

  // operand and result registers behind clock gates
  logic operand_clk;
  logic result_clk;
  logic result_enable;

  assign result_enable = (state == EXECUTE) || ((state == WAIT) && (multiply_done || divide_done));

  mcr_clock_gate u_operand_gate (
    .clk     (clk),
    .enable  (state == READ),
    .scan_en (scan_en),
    .gclk    (operand_clk)
  );

  mcr_clock_gate u_result_gate (
    .clk     (clk),
    .enable  (result_enable),
    .scan_en (scan_en),
    .gclk    (result_clk)
  );

  always_ff @(posedge operand_clk) begin
    operand_a <= source_a(current.a);
    operand_b <= source_b(current.b);
  end

  always_ff @(posedge result_clk) begin
    if (state == EXECUTE) begin
      result <= alu;
    end else if (multiply_done) begin
      result <= WIDTH'(product);
    end else begin
      result <= divide_quotient;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fallback <= 1'b0;
      next_point <= '0;
      point_index <= '0;
    end else begin
      if (start && (state == IDLE)) begin
        fallback <= few_points;
      end
      if ((state == EXECUTE) && (current.op == OP_TEST) && below) begin
        fallback <= 1'b1;
      end
      if ((state == EXECUTE) && (current.op == OP_PINIT)) begin
        next_point <= '0;
      end
      if ((state == EXECUTE) && (current.op == OP_PNEXT) && (candidates != '0)) begin
        point_index <= first_candidate;
        next_point <= {1'b0, first_candidate} + 4'd1;
      end
    end
  end

  // register file, a clock gate for each register
  for (genvar i = 0; i < WIDE_COUNT; i++) begin : g_wide
    logic gated_clk;

    mcr_clock_gate u_gate (
      .clk     (clk),
      .enable  ((state == WRITE) && (current.dst == 6'(i))),
      .scan_en (scan_en),
      .gclk    (gated_clk)
    );

    logic [WIDTH-1:0] value;

    always_ff @(posedge gated_clk) begin
      value <= result;
    end

    assign wide[i] = value;
  end

  for (genvar i = 0; i < NARROW_COUNT; i++) begin : g_narrow
    logic gated_clk;

    mcr_clock_gate u_gate (
      .clk     (clk),
      .enable  ((state == WRITE) && (current.dst == 6'(WIDE_COUNT + i))),
      .scan_en (scan_en),
      .gclk    (gated_clk)
    );

    logic [NARROW-1:0] value;

    always_ff @(posedge gated_clk) begin
      value <= result[NARROW-1:0];
    end

    assign narrow[i] = value;
  end

  assign coefficients = {wide[PXU[3:0]][17:0], wide[PYU[3:0]][17:0], wide[PXX[3:0]][25:0], wide[PXV[3:0]][17:0], wide[PYV[3:0]][17:0], wide[PYY[3:0]][25:0]};

endmodule
