#!/bin/bash
# ---------------------------------------------------------------------------
# reset_x_bad_top.sh : reset check on a top with two broken outputs
# ---------------------------------------------------------------------------
#
# The copy of the design renames the top, and a wrapper of the real name
# leaves fp_valid undriven and takes in_ready through a register without
# reset. The reset check must fail on it; the script fails if it passes.

set -u
cd "$(dirname "$0")/../.."
out=build/tb/reset_x_bad
mkdir -p $out

sed 's/^module gadulka_cse\b/module gadulka_cse_inner/' rtl/gadulka_cse.v > $out/gadulka_cse_inner.v

cat > $out/gadulka_cse_bad.v <<'VERILOG'
module gadulka_cse (
    input          clk,
    input          rst_n,
    input          fclk,
    input          scan_en,
    input  [15:0]  scan_in,
    output [15:0]  scan_out,
    input          in_valid,
    output         in_ready,
    input  [255:0] in_data,
    input  [1:0]   in_keep,
    input          in_last,
    output         fp_valid,
    input          fp_ready,
    output [255:0] fp_data,
    output [1:0]   fp_keep,
    output [1:0]   fp_first,
    output [15:0]  fp_cell,
    output         fp_last,
    output         eg_valid,
    input          eg_ready,
    output [127:0] eg_data,
    output [2:0]   eg_face,
    input          hresetn,
    input          hsel,
    input  [11:0]  haddr,
    input  [1:0]   htrans,
    input          hwrite,
    input  [2:0]   hsize,
    input  [31:0]  hwdata,
    input          hready,
    output         hreadyout,
    output         hresp,
    output [31:0]  hrdata
);
    wire inner_in_ready;
    wire inner_fp_valid;
    reg  stale;

    always @(posedge clk)
        stale <= stale;

    assign in_ready = inner_in_ready ^ stale;

    gadulka_cse_inner inner (
        .clk(clk), .rst_n(rst_n), .fclk(fclk), .scan_en(scan_en), .scan_in(scan_in),
        .scan_out(scan_out), .in_valid(in_valid), .in_ready(inner_in_ready),
        .in_data(in_data), .in_keep(in_keep), .in_last(in_last),
        .fp_valid(inner_fp_valid), .fp_ready(fp_ready), .fp_data(fp_data),
        .fp_keep(fp_keep), .fp_first(fp_first), .fp_cell(fp_cell), .fp_last(fp_last),
        .eg_valid(eg_valid), .eg_ready(eg_ready), .eg_data(eg_data), .eg_face(eg_face),
        .hresetn(hresetn), .hsel(hsel), .haddr(haddr), .htrans(htrans), .hwrite(hwrite),
        .hsize(hsize), .hwdata(hwdata), .hready(hready), .hreadyout(hreadyout),
        .hresp(hresp), .hrdata(hrdata));
endmodule
VERILOG

rtl=$(python3 -c "import json; print(' '.join(f for f in json.load(open('design.json'))['files'] if f != 'rtl/gadulka_cse.v'))")
if make -s reset-x RESET_X_DIR=$out RESET_X_RTL="$rtl $out/gadulka_cse_inner.v $out/gadulka_cse_bad.v"; then
    echo "reset_x_bad_top: the check passed a top with broken outputs"
    exit 1
fi
echo "reset_x_bad_top: the check failed as it must"
