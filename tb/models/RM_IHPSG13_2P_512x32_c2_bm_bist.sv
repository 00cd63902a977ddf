// Ring SRAM for simulation: the kit's behavioral core with access checks

`timescale 1ns/1ps

module RM_IHPSG13_2P_512x32_c2_bm_bist (
    input  wire        A_CLK,
    input  wire        A_MEN,
    input  wire        A_WEN,
    input  wire        A_REN,
    input  wire [8:0]  A_ADDR,
    input  wire [31:0] A_DIN,
    input  wire        A_DLY,
    output wire [31:0] A_DOUT,
    input  wire [31:0] A_BM,
    input  wire        A_BIST_CLK,
    input  wire        A_BIST_EN,
    input  wire        A_BIST_MEN,
    input  wire        A_BIST_WEN,
    input  wire        A_BIST_REN,
    input  wire [8:0]  A_BIST_ADDR,
    input  wire [31:0] A_BIST_DIN,
    input  wire [31:0] A_BIST_BM,
    input  wire        B_CLK,
    input  wire        B_MEN,
    input  wire        B_WEN,
    input  wire        B_REN,
    input  wire [8:0]  B_ADDR,
    input  wire [31:0] B_DIN,
    input  wire        B_DLY,
    output wire [31:0] B_DOUT,
    input  wire [31:0] B_BM,
    input  wire        B_BIST_CLK,
    input  wire        B_BIST_EN,
    input  wire        B_BIST_MEN,
    input  wire        B_BIST_WEN,
    input  wire        B_BIST_REN,
    input  wire [8:0]  B_BIST_ADDR,
    input  wire [31:0] B_BIST_DIN,
    input  wire [31:0] B_BIST_BM
);

    SRAM_2P_behavioral_bm_bist #(
        .P_DATA_WIDTH (32),
        .P_ADDR_WIDTH (9)
    ) u_core (
        .A_CLK       (A_CLK),
        .A_MEN       (A_MEN),
        .A_WEN       (A_WEN),
        .A_REN       (A_REN),
        .A_ADDR      (A_ADDR),
        .A_DIN       (A_DIN),
        .A_DLY       (A_DLY),
        .A_DOUT      (A_DOUT),
        .A_BM        (A_BM),
        .A_BIST_CLK  (A_BIST_CLK),
        .A_BIST_EN   (A_BIST_EN),
        .A_BIST_MEN  (A_BIST_MEN),
        .A_BIST_WEN  (A_BIST_WEN),
        .A_BIST_REN  (A_BIST_REN),
        .A_BIST_ADDR (A_BIST_ADDR),
        .A_BIST_DIN  (A_BIST_DIN),
        .A_BIST_BM   (A_BIST_BM),
        .B_CLK       (B_CLK),
        .B_MEN       (B_MEN),
        .B_WEN       (B_WEN),
        .B_REN       (B_REN),
        .B_ADDR      (B_ADDR),
        .B_DIN       (B_DIN),
        .B_DLY       (B_DLY),
        .B_DOUT      (B_DOUT),
        .B_BM        (B_BM),
        .B_BIST_CLK  (B_BIST_CLK),
        .B_BIST_EN   (B_BIST_EN),
        .B_BIST_MEN  (B_BIST_MEN),
        .B_BIST_WEN  (B_BIST_WEN),
        .B_BIST_REN  (B_BIST_REN),
        .B_BIST_ADDR (B_BIST_ADDR),
        .B_BIST_DIN  (B_BIST_DIN),
        .B_BIST_BM   (B_BIST_BM)
    );

    // Each port alone
    port_a_read_while_written: assert property (@(posedge A_CLK)
            !(A_MEN === 1'b1 && A_WEN === 1'b1 && A_REN === 1'b1))
        else $error("%m: port A read in a cycle that writes it");

    port_b_read_while_written: assert property (@(posedge B_CLK)
            !(B_MEN === 1'b1 && B_WEN === 1'b1 && B_REN === 1'b1))
        else $error("%m: port B read in a cycle that writes it");

    // Both ports on one word
    logic a_write;
    logic b_write;
    logic a_access;
    logic b_access;

    assign a_write = A_MEN === 1'b1 && A_WEN === 1'b1;
    assign b_write = B_MEN === 1'b1 && B_WEN === 1'b1;
    assign a_access = A_MEN === 1'b1 && (A_WEN === 1'b1 || A_REN === 1'b1);
    assign b_access = B_MEN === 1'b1 && (B_WEN === 1'b1 || B_REN === 1'b1);

    // The macro has no conflict handling. Both ports run on one clock in this design, so the B pins are
    // sampled on A_CLK. The ring pointers are arbitrary until the core reset has acted, so the bench arms
    // this rule through its package.
    same_word: assert property (@(posedge A_CLK)
            !(fbrx_tb_pkg::port_conflict_check && (a_write && b_access || b_write && a_access) &&
              A_ADDR === B_ADDR))
        else $error("%m: both ports at address %0d in a cycle that writes it", A_ADDR);

endmodule
