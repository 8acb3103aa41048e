// Constant twiddle quarter tables, written by `python3 -m model.fft rom`: change the model, not this file.
module fft_twiddle_rom #(
  parameter int TABLE_BITS = 7
) (
  input  logic                  clk,
  input  logic [TABLE_BITS-1:0] address,
  output logic [31:0]           data
);

  logic [TABLE_BITS-1:0] address_q;
  logic [31:0]           word;

  // Address and data registers give the two-step read latency of the table macro
  always_ff @(posedge clk) begin
    address_q <= address;
  end

  always_ff @(posedge clk) begin
    data <= word;
  end

  generate
    if (TABLE_BITS == 7) begin : g_points_512
      always_comb begin
        case (address_q)
          0: word = 32'h80000000;
          1: word = 32'h8002fe6e;
          2: word = 32'h800afcdc;
          3: word = 32'h8016fb4a;
          4: word = 32'h8027f9b8;
          5: word = 32'h803ef827;
          6: word = 32'h8059f695;
          7: word = 32'h8079f505;
          8: word = 32'h809ef374;
          9: word = 32'h80c8f1e4;
          10: word = 32'h80f6f055;
          11: word = 32'h812aeec6;
          12: word = 32'h8163ed38;
          13: word = 32'h81a0ebab;
          14: word = 32'h81e2ea1e;
          15: word = 32'h822ae892;
          16: word = 32'h8276e707;
          17: word = 32'h82c6e57d;
          18: word = 32'h831ce3f4;
          19: word = 32'h8377e26d;
          20: word = 32'h83d6e0e6;
          21: word = 32'h843adf61;
          22: word = 32'h84a3dddc;
          23: word = 32'h8511dc59;
          24: word = 32'h8583dad8;
          25: word = 32'h85fad958;
          26: word = 32'h8676d7d9;
          27: word = 32'h86f6d65c;
          28: word = 32'h877bd4e1;
          29: word = 32'h8805d367;
          30: word = 32'h8894d1ef;
          31: word = 32'h8927d079;
          32: word = 32'h89becf04;
          33: word = 32'h8a5acd92;
          34: word = 32'h8afbcc21;
          35: word = 32'h8ba0cab2;
          36: word = 32'h8c4ac946;
          37: word = 32'h8cf8c7db;
          38: word = 32'h8dabc673;
          39: word = 32'h8e62c50d;
          40: word = 32'h8f1dc3a9;
          41: word = 32'h8fddc248;
          42: word = 32'h90a1c0e9;
          43: word = 32'h9169bf8c;
          44: word = 32'h9236be32;
          45: word = 32'h9307bcda;
          46: word = 32'h93dcbb85;
          47: word = 32'h94b5ba33;
          48: word = 32'h9592b8e3;
          49: word = 32'h9674b796;
          50: word = 32'h9759b64c;
          51: word = 32'h9843b505;
          52: word = 32'h9930b3c0;
          53: word = 32'h9a22b27f;
          54: word = 32'h9b17b140;
          55: word = 32'h9c11b005;
          56: word = 32'h9d0eaecc;
          57: word = 32'h9e0fad97;
          58: word = 32'h9f14ac65;
          59: word = 32'ha01cab36;
          60: word = 32'ha129aa0a;
          61: word = 32'ha238a8e2;
          62: word = 32'ha34ca7bd;
          63: word = 32'ha463a69c;
          64: word = 32'ha57ea57e;
          65: word = 32'ha69ca463;
          66: word = 32'ha7bda34c;
          67: word = 32'ha8e2a238;
          68: word = 32'haa0aa129;
          69: word = 32'hab36a01c;
          70: word = 32'hac659f14;
          71: word = 32'had979e0f;
          72: word = 32'haecc9d0e;
          73: word = 32'hb0059c11;
          74: word = 32'hb1409b17;
          75: word = 32'hb27f9a22;
          76: word = 32'hb3c09930;
          77: word = 32'hb5059843;
          78: word = 32'hb64c9759;
          79: word = 32'hb7969674;
          80: word = 32'hb8e39592;
          81: word = 32'hba3394b5;
          82: word = 32'hbb8593dc;
          83: word = 32'hbcda9307;
          84: word = 32'hbe329236;
          85: word = 32'hbf8c9169;
          86: word = 32'hc0e990a1;
          87: word = 32'hc2488fdd;
          88: word = 32'hc3a98f1d;
          89: word = 32'hc50d8e62;
          90: word = 32'hc6738dab;
          91: word = 32'hc7db8cf8;
          92: word = 32'hc9468c4a;
          93: word = 32'hcab28ba0;
          94: word = 32'hcc218afb;
          95: word = 32'hcd928a5a;
          96: word = 32'hcf0489be;
          97: word = 32'hd0798927;
          98: word = 32'hd1ef8894;
          99: word = 32'hd3678805;
          100: word = 32'hd4e1877b;
          101: word = 32'hd65c86f6;
          102: word = 32'hd7d98676;
          103: word = 32'hd95885fa;
          104: word = 32'hdad88583;
          105: word = 32'hdc598511;
          106: word = 32'hdddc84a3;
          107: word = 32'hdf61843a;
          108: word = 32'he0e683d6;
          109: word = 32'he26d8377;
          110: word = 32'he3f4831c;
          111: word = 32'he57d82c6;
          112: word = 32'he7078276;
          113: word = 32'he892822a;
          114: word = 32'hea1e81e2;
          115: word = 32'hebab81a0;
          116: word = 32'hed388163;
          117: word = 32'heec6812a;
          118: word = 32'hf05580f6;
          119: word = 32'hf1e480c8;
          120: word = 32'hf374809e;
          121: word = 32'hf5058079;
          122: word = 32'hf6958059;
          123: word = 32'hf827803e;
          124: word = 32'hf9b88027;
          125: word = 32'hfb4a8016;
          126: word = 32'hfcdc800a;
          127: word = 32'hfe6e8002;
          default: word = '0;
        endcase
      end
    end else if (TABLE_BITS == 5) begin : g_points_128
      always_comb begin
        case (address_q)
          0: word = 32'h80000000;
          1: word = 32'h8027f9b8;
          2: word = 32'h809ef374;
          3: word = 32'h8163ed38;
          4: word = 32'h8276e707;
          5: word = 32'h83d6e0e6;
          6: word = 32'h8583dad8;
          7: word = 32'h877bd4e1;
          8: word = 32'h89becf04;
          9: word = 32'h8c4ac946;
          10: word = 32'h8f1dc3a9;
          11: word = 32'h9236be32;
          12: word = 32'h9592b8e3;
          13: word = 32'h9930b3c0;
          14: word = 32'h9d0eaecc;
          15: word = 32'ha129aa0a;
          16: word = 32'ha57ea57e;
          17: word = 32'haa0aa129;
          18: word = 32'haecc9d0e;
          19: word = 32'hb3c09930;
          20: word = 32'hb8e39592;
          21: word = 32'hbe329236;
          22: word = 32'hc3a98f1d;
          23: word = 32'hc9468c4a;
          24: word = 32'hcf0489be;
          25: word = 32'hd4e1877b;
          26: word = 32'hdad88583;
          27: word = 32'he0e683d6;
          28: word = 32'he7078276;
          29: word = 32'hed388163;
          30: word = 32'hf374809e;
          31: word = 32'hf9b88027;
          default: word = '0;
        endcase
      end
    end else begin : g_points_32
      always_comb begin
        case (address_q)
          0: word = 32'h80000000;
          1: word = 32'h8276e707;
          2: word = 32'h89becf04;
          3: word = 32'h9592b8e3;
          4: word = 32'ha57ea57e;
          5: word = 32'hb8e39592;
          6: word = 32'hcf0489be;
          7: word = 32'he7078276;
          default: word = '0;
        endcase
      end
    end
  endgenerate

endmodule
