// ===================================================================
// sbm_lowest.vh : lowest and highest set bit of a lane vector
// ===================================================================
// Included inside a module that has a LANES parameter.

function [LANES-1:0] lowest;
    input [LANES-1:0] pool;
    integer b;
    begin
        lowest = {LANES{1'b0}};
        for (b = LANES - 1; b >= 0; b = b - 1)
            if (pool[b])
                lowest = {{(LANES-1){1'b0}}, 1'b1} << b;
    end
endfunction

function [LANES-1:0] highest;
    input [LANES-1:0] pool;
    integer b;
    begin
        highest = {LANES{1'b0}};
        for (b = 0; b < LANES; b = b + 1)
            if (pool[b])
                highest = {{(LANES-1){1'b0}}, 1'b1} << b;
    end
endfunction
