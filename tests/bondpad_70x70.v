// Bond pad model

// The bond pad is a physical cell with no function, so its one pin is only a load.
module bondpad_70x70 (
  input pad
);
endmodule
