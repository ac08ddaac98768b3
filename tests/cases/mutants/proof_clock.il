module \xta_proof_clock
  wire output 1 \clk
  wire \next
  cell $not \invert
    parameter \A_SIGNED 0
    parameter \A_WIDTH 1
    parameter \Y_WIDTH 1
    connect \A \clk
    connect \Y \next
  end
  cell $ff \toggle
    parameter \WIDTH 1
    connect \D \next
    connect \Q \clk
  end
end
