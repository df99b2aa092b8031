-- ----------------------------------------------------------------------------
-- bringup.m : bring-up exchange of one lane group between two dies
-- ----------------------------------------------------------------------------

-- ============================================================================
-- Sizes and rule switches
-- ============================================================================

-- A depth of 6 overflows with three pair numbers, and two pair numbers let
-- the echo of an earlier pair pass for the latest one.
const
  CHANNEL_DEPTH : 7;
  FAULT_BUDGET  : 2;
  PAIR_IDS      : 3;
  LINK_BACKLOG  : 2;

  -- Each switch turns on one rule of the specification. With a switch at
  -- false the model runs the rule set that was in force before it, and the
  -- matching counterexample of the README can be replayed. The last two
  -- switches hold timing facts, which a model without cycles cannot derive.
  PEER_UNTRAINED_RETRAINS  : true;
  RECEIVER_LOSS_RETRAINS   : true;
  RETRAIN_CLEARS_PEER_LOCK : true;
  LOCK_ANNOUNCED           : true;
  MARKER_COUNTS_AS_TRAINED : true;
  RUN_ANSWERS_MARKERS      : true;
  MARKER_REQUESTS_W        : true;
  MARKER_REQUESTS_LOCK     : true;
  OPEN_STOPS_WINDOW        : true;
  RISE_RETRAINS_RUN        : true;
  WINDOW_ENDS_BEFORE_LOCK  : true;
  STREAM_STARTS_UNTRAINED  : true;

-- ============================================================================
-- Types
-- ============================================================================

type
  Die      : scalarset(2);
  PairId   : 0..PAIR_IDS-1;
  Control  : enum { IDLE, TRAIN, MARKER, LOCKED, RUN, LOCK_ERROR };
  Kind     : enum { STATUS, MARKERS, ECHO };
  Source   : enum { NOTHING, BY_MARKER, BY_ECHO };

  -- One item is a training stream (frames and status flits), a marker pair
  -- or an echo. A live stream is still being sent and carries one trained
  -- flag. Adjacent ended streams merge into one item that keeps the last
  -- flag and whether any flit in it had the flag clear.
  Item : record
    kind : Kind;
    flag : boolean;
    zero : boolean;
    request : boolean;
    good : boolean;
    live : boolean;
    seen : boolean;
    pair : PairId;
  end;

  Channel : record
    items : array [0..CHANNEL_DEPTH-1] of Item;
    count : 0..CHANNEL_DEPTH;
  end;

  DieState : record
    state         : Control;
    rx_trained    : boolean;
    ts_valid      : boolean;
    ts_source     : Source;
    peer_trained  : boolean;
    peer_training : boolean;
    peer_locked   : boolean;
    w_known       : boolean;
    w_from        : Die;
    echo_known    : boolean;
    pair          : PairId;
    opening       : boolean;
  end;

-- ============================================================================
-- State
-- ============================================================================

var
  die         : array [Die] of DieState;
  channel     : array [Die] of Channel;
  window_ok   : array [Die] of boolean;
  started     : boolean;
  early_start : boolean;
  faults_left : 0..FAULT_BUDGET;
  retrained   : array [Die] of boolean;
  peer_round  : boolean;

-- ============================================================================
-- Channel operations
-- ============================================================================

procedure CloseStream(var c : Channel);
begin
  if c.count > 0 then
    if c.items[c.count-1].kind = STATUS & c.items[c.count-1].live then
      c.items[c.count-1].live := false;
      if c.count > 1 then
        if c.items[c.count-2].kind = STATUS then
          c.items[c.count-2].flag := c.items[c.count-1].flag;
          c.items[c.count-2].zero := c.items[c.count-2].zero | c.items[c.count-1].zero;
          undefine c.items[c.count-1];
          c.count := c.count - 1;
        endif;
      endif;
    endif;
  endif;
end;

procedure Push(var c : Channel; it : Item);
begin
  CloseStream(c);
  if c.count = CHANNEL_DEPTH then
    error "channel depth exceeded";
  endif;
  c.items[c.count] := it;
  c.count := c.count + 1;
end;

procedure RemoveAt(var c : Channel; position : 0..CHANNEL_DEPTH-1);
begin
  for i : 0..CHANNEL_DEPTH-2 do
    if i >= position & i+1 < c.count then
      c.items[i] := c.items[i+1];
    endif;
  endfor;
  undefine c.items[c.count-1];
  c.count := c.count - 1;
end;

procedure SendStatus(var c : Channel; trained : boolean);
var it : Item;
begin
  undefine it;
  it.kind := STATUS;
  it.flag := trained;
  it.zero := !trained;
  it.good := true;
  it.live := true;
  it.seen := false;
  Push(c, it);
end;

procedure SendPair(d : Die);
var it : Item;
begin
  undefine it;
  die[d].pair := (die[d].pair + 1) % PAIR_IDS;
  it.kind := MARKERS;
  it.flag := die[d].state = LOCKED | die[d].state = RUN;
  it.request := !die[d].w_known |
                (MARKER_REQUESTS_LOCK & die[d].state = LOCKED & !die[d].peer_locked);
  it.good := true;
  it.live := false;
  it.pair := die[d].pair;
  Push(channel[d], it);
end;

procedure SendEcho(d : Die; answered : PairId);
var it : Item;
begin
  undefine it;
  it.kind := ECHO;
  it.live := false;
  it.pair := answered;
  Push(channel[d], it);
end;

function ExchangeInFlight() : boolean;
begin
  for s : Die do
    for i : 0..CHANNEL_DEPTH-1 do
      if i < channel[s].count then
        if channel[s].items[i].kind != STATUS then
          return true;
        endif;
      endif;
    endfor;
  endfor;
  return false;
end;

-- own training stream under way with the flag clear
function SendingUntrained(d : Die) : boolean;
begin
  return channel[d].count > 0 &
         channel[d].items[channel[d].count-1].kind = STATUS &
         channel[d].items[channel[d].count-1].live &
         !channel[d].items[channel[d].count-1].flag;
end;

-- status flits being decoded
function StatusArriving(d : Die; p : Die) : boolean;
begin
  return die[d].state != IDLE & die[d].rx_trained &
         channel[p].count > 0 &
         channel[p].items[0].kind = STATUS & channel[p].items[0].live;
end;

-- ============================================================================
-- Controller actions
-- ============================================================================

-- Entry to TRAIN pulses lock_retrain, which clears the receiver's training,
-- its timestamp and what it learned about the peer.
procedure EnterTrain(d : Die);
begin
  die[d].state := TRAIN;
  die[d].rx_trained := false;
  die[d].ts_valid := false;
  die[d].ts_source := NOTHING;
  die[d].peer_trained := false;
  if RETRAIN_CLEARS_PEER_LOCK then
    die[d].peer_locked := false;
  endif;
  die[d].w_known := false;
  undefine die[d].w_from;
  die[d].echo_known := false;
end;

-- The model has no time, so a receiver can train on a stream that the
-- neighbour is about to end, and one fault can send the exchange round more
-- than once. These covers keep the case reachable. Its bound is measured in
-- the testbench.
procedure Retrain(d : Die; by_peer : boolean);
begin
  if faults_left = FAULT_BUDGET - 1 then
    cover "a die retrains twice after one fault" retrained[d];
    cover "the exchange goes round twice" by_peer & peer_round;
    retrained[d] := true;
    peer_round := peer_round | by_peer;
  endif;
  EnterTrain(d);
end;

-- The window runs out 8 to 10 receive cycles after the last status flit of
-- a common training, long before the die enters LOCKED or RUN. Only a live
-- stream that is already being decoded, which is a new training, keeps the
-- level up.
procedure EndCommonWindow(d : Die);
begin
  if WINDOW_ENDS_BEFORE_LOCK then
    for p : Die do
      if p != d & !(StatusArriving(d, p) & channel[p].items[0].seen) then
        die[d].peer_training := false;
      endif;
    endfor;
  endif;
end;

procedure EnterRun(d : Die);
begin
  die[d].state := RUN;
  EndCommonWindow(d);
end;

-- After the start count the release opens on entry to LOCKED.
procedure EnterLocked(d : Die);
begin
  die[d].state := LOCKED;
  EndCommonWindow(d);
  if started then
    die[d].opening := true;
  endif;
  if started | LOCK_ANNOUNCED then
    SendPair(d);
  endif;
end;

-- ============================================================================
-- Receiver
-- ============================================================================

-- A message for which a state has no rule is an error, so that every
-- reaction the controller needs is named by the model.
procedure Receive(d : Die; p : Die; it : Item);
var answer : boolean;
var rise : boolean;
begin
  switch it.kind

  -- A retrain clears the receiver, so the rest of a merged stream is lost.
  case STATUS:
    rise := !die[d].peer_training;
    die[d].peer_training := true;
    if PEER_UNTRAINED_RETRAINS then
      die[d].peer_trained := it.flag;
    else
      die[d].peer_trained := die[d].peer_trained | it.flag;
    endif;
    switch die[d].state
    case RUN:
      if rise | !RISE_RETRAINS_RUN then
        Retrain(d, true);
      endif;
    case MARKER, LOCKED:
      if it.zero then
        if PEER_UNTRAINED_RETRAINS then
          Retrain(d, true);
        else
          error "status flit with the trained flag clear in MARKER or LOCKED";
        endif;
      elsif die[d].state = MARKER & !MARKER_COUNTS_AS_TRAINED then
        error "status flit with the trained flag set in MARKER";
      endif;
    else
    endswitch;

  case MARKERS:
    if it.good then
      if MARKER_REQUESTS_W then
        answer := it.request;
      else
        answer := !it.flag & (die[d].w_known | die[d].state = LOCKED);
      endif;
      die[d].ts_valid := true;
      die[d].ts_source := BY_MARKER;
      die[d].w_known := true;
      die[d].w_from := p;
      die[d].peer_locked := it.flag;
      if MARKER_COUNTS_AS_TRAINED then
        die[d].peer_trained := true;
      endif;
      SendEcho(d, it.pair);
      switch die[d].state
      case MARKER, LOCKED:
        if answer then
          SendPair(d);
        endif;
      case RUN:
        if answer then
          if RUN_ANSWERS_MARKERS then
            SendPair(d);
          else
            error "marker pair asking for an answer in RUN";
          endif;
        endif;
      else
      endswitch;
    endif;

  -- Only an echo of the latest pair counts, because an echo of an earlier
  -- pair can still be on the link after a retrain.
  case ECHO:
    if die[d].state = MARKER & it.pair = die[d].pair then
      die[d].echo_known := true;
    endif;

  endswitch;
end;

-- ============================================================================
-- Start state: both dies start together
-- ============================================================================

procedure StartTogether(bad_direction : Die; one_bad : boolean);
begin
  for d : Die do
    undefine die[d];
    die[d].pair := 0;
    die[d].peer_locked := false;
    die[d].peer_training := false;
    die[d].opening := false;
    EnterTrain(d);
    undefine channel[d];
    channel[d].count := 0;
    window_ok[d] := !(one_bad & d = bad_direction);
    retrained[d] := false;
  endfor;
  peer_round := false;
  started := false;
  early_start := false;
  faults_left := FAULT_BUDGET;
end;

-- With the dies symmetric, one direction outside the window covers the
-- case of both outside it.
ruleset bad_direction : Die; one_bad : boolean do
startstate "both dies leave IDLE at one spine sync"
  StartTogether(bad_direction, one_bad);
end;
end;

-- ============================================================================
-- Transmitter and controller rules
-- ============================================================================

-- A flit crosses the link in far less time than a controller takes between
-- two decisions of its own (training needs two frames, the timer runs 192
-- cycles), so a die decides nothing new while more than LINK_BACKLOG of its
-- earlier items are still on the link.
ruleset d : Die do

  rule "training stream follows the trained flag"
    channel[d].count <= LINK_BACKLOG &
    die[d].state = TRAIN &
    !(channel[d].count > 0 &
      channel[d].items[channel[d].count-1].kind = STATUS &
      channel[d].items[channel[d].count-1].live &
      channel[d].items[channel[d].count-1].flag = die[d].rx_trained)
  ==>
    SendStatus(channel[d], die[d].rx_trained);
  end;

  rule "TRAIN to MARKER"
    channel[d].count <= LINK_BACKLOG &
    die[d].state = TRAIN & die[d].rx_trained & die[d].peer_trained
  ==>
    die[d].state := MARKER;
    CloseStream(channel[d]);
    SendPair(d);
  end;

  rule "MARKER decides"
    channel[d].count <= LINK_BACKLOG &
    die[d].state = MARKER & die[d].w_known & die[d].echo_known
  ==>
    if window_ok[die[d].w_from] then
      EnterLocked(d);
    else
      die[d].state := LOCK_ERROR;
    endif;
  end;

  -- The 192-cycle timer exceeds the longest round trip, so it only expires
  -- once no marker pair or echo of the exchange is left on the link.
  rule "MARKER timeout resends the pair"
    channel[d].count <= LINK_BACKLOG &
    die[d].state = MARKER & !(die[d].w_known & die[d].echo_known) &
    !ExchangeInFlight()
  ==>
    SendPair(d);
  end;

  rule "LOCKED timeout resends the pair"
    channel[d].count <= LINK_BACKLOG &
    LOCK_ANNOUNCED & die[d].state = LOCKED & !die[d].peer_locked &
    !ExchangeInFlight()
  ==>
    SendPair(d);
  end;

  rule "retrain LOCKED opens on peer lock"
    channel[d].count <= LINK_BACKLOG &
    started & die[d].state = LOCKED & die[d].peer_locked
  ==>
    EnterRun(d);
  end;

  rule "RUN loses lock"
    channel[d].count <= LINK_BACKLOG &
    die[d].state = RUN & !(die[d].rx_trained & die[d].ts_valid)
  ==>
    Retrain(d, false);
  end;

  rule "RUN retrains on the peer training level"
    channel[d].count <= LINK_BACKLOG &
    !RISE_RETRAINS_RUN & die[d].state = RUN & die[d].peer_training
  ==>
    Retrain(d, true);
  end;

  rule "MARKER or LOCKED loses the receiver"
    channel[d].count <= LINK_BACKLOG &
    RECEIVER_LOSS_RETRAINS &
    (die[d].state = MARKER | die[d].state = LOCKED) & !die[d].rx_trained
  ==>
    Retrain(d, false);
  end;

end;

-- ============================================================================
-- Receiver rules
-- ============================================================================

ruleset d : Die; p : Die do

  -- Training takes at least four frames, so every training stream starts
  -- with flits that carry the flag clear.
  rule "receiver trains on a live stream"
    d != p & die[d].state != IDLE & !die[d].rx_trained &
    channel[p].count > 0 &
    channel[p].items[0].kind = STATUS & channel[p].items[0].live &
    (!STREAM_STARTS_UNTRAINED | die[d].state != TRAIN | SendingUntrained(d))
  ==>
    die[d].rx_trained := true;
  end;

  rule "untrained or stopped receiver discards"
    d != p & (die[d].state = IDLE | !die[d].rx_trained) &
    channel[p].count > 0 &
    !(channel[p].items[0].kind = STATUS & channel[p].items[0].live)
  ==>
    RemoveAt(channel[p], 0);
  end;

  rule "trained receiver decodes"
    d != p & die[d].state != IDLE & die[d].rx_trained & channel[p].count > 0
  ==>
  var it : Item;
  begin
    it := channel[p].items[0];
    if it.kind = STATUS & it.live then
      channel[p].items[0].seen := true;
    else
      RemoveAt(channel[p], 0);
    endif;
    Receive(d, p, it);
  end;

  -- The 8-cycle window keeps running while a live stream is decoded and
  -- runs out at some step after it.
  rule "peer training window runs out"
    d != p & die[d].peer_training & !StatusArriving(d, p)
  ==>
    die[d].peer_training := false;
  end;

end;

-- ============================================================================
-- Release opening at the receiver
-- ============================================================================

-- The opening reaches the receive domain a few cycles after the command and
-- stops the window in that cycle R. A status flit decoded in R keeps the
-- level up, which can only happen while a live stream is at the receiver.
ruleset d : Die; p : Die; flit_at_opening : boolean do

  rule "release opening reaches the receiver"
    d != p & die[d].opening & (!flit_at_opening | StatusArriving(d, p))
  ==>
    cover "a retraining neighbour's status flits straddle the opening"
      started & die[p].state = TRAIN & StatusArriving(d, p) &
      channel[p].items[0].seen;
    cover "a flit in R holds the level over the straddle"
      started & die[p].state = TRAIN & flit_at_opening &
      channel[p].items[0].seen;
    cover "the level stops in R and the straddle raises it again"
      started & die[p].state = TRAIN & !flit_at_opening &
      StatusArriving(d, p) & channel[p].items[0].seen;
    die[d].opening := false;
    if OPEN_STOPS_WINDOW & !flit_at_opening then
      die[d].peer_training := false;
    endif;
  end;

end;

-- ============================================================================
-- Start count
-- ============================================================================

-- Both epochs were cleared by the same spine sync. START_COUNT is set to
-- cover training, retries and the lock announcements of a healthy link, so
-- it passes once every die has decided and every retry that can still
-- succeed has succeeded, or earlier only after a fault.
function AllSettled() : boolean;
begin
  for d : Die do
    if !(die[d].state = LOCKED | die[d].state = LOCK_ERROR) then
      return false;
    endif;
    if LOCK_ANNOUNCED & die[d].state = LOCKED & !die[d].peer_locked then
      for p : Die do
        if p != d & die[p].state != LOCK_ERROR then
          return false;
        endif;
      endfor;
    endif;
  endfor;
  return !ExchangeInFlight();
end;

rule "start count reached"
  !started & AllSettled()
==>
  started := true;
  for d : Die do
    if die[d].state = LOCKED then
      if !LOCK_ANNOUNCED | die[d].peer_locked then
        EnterRun(d);
        die[d].opening := true;
      else
        die[d].state := LOCK_ERROR;
      endif;
    endif;
  endfor;
end;

rule "start count reached early after a fault"
  !started & faults_left < FAULT_BUDGET &
  forall d : Die do die[d].state != IDLE end
==>
  started := true;
  early_start := true;
  for d : Die do
    if die[d].state = LOCKED & (!LOCK_ANNOUNCED | die[d].peer_locked) then
      EnterRun(d);
      die[d].opening := true;
    elsif die[d].state != LOCK_ERROR then
      die[d].state := LOCK_ERROR;
    endif;
  endfor;
end;

-- ============================================================================
-- Faults
-- ============================================================================

-- The retrain record of the covers spans the first fault only.
procedure UseFault();
begin
  faults_left := faults_left - 1;
  for d : Die do
    retrained[d] := false;
  endfor;
  peer_round := false;
end;

ruleset d : Die do

  rule "receive reset"
    faults_left > 0 & die[d].state != IDLE
  ==>
    UseFault();
    die[d].rx_trained := false;
    die[d].ts_valid := false;
    die[d].ts_source := NOTHING;
    die[d].peer_training := false;
  end;

  rule "core reset"
    faults_left > 0 & die[d].state != IDLE
  ==>
    UseFault();
    CloseStream(channel[d]);
    undefine die[d];
    die[d].state := IDLE;
    die[d].pair := 0;
    die[d].peer_locked := false;
    die[d].rx_trained := false;
    die[d].ts_valid := false;
    die[d].ts_source := NOTHING;
    die[d].peer_trained := false;
    die[d].peer_training := false;
    die[d].w_known := false;
    die[d].echo_known := false;
    die[d].opening := false;
  end;

  -- Software restarts both dies with LOCK_CTRL.start for one spine sync.
  rule "software restarts both dies"
    die[d].state = IDLE
  ==>
    for e : Die do
      EnterTrain(e);
    endfor;
    started := false;
    early_start := false;
  end;

end;

ruleset s : Die; position : 0..CHANNEL_DEPTH-1 do

  rule "marker pair corrupted"
    faults_left > 0 & position < channel[s].count &
    channel[s].items[position].kind = MARKERS &
    channel[s].items[position].good
  ==>
    UseFault();
    channel[s].items[position].good := false;
  end;

  rule "flit lost"
    faults_left > 0 & position < channel[s].count &
    !channel[s].items[position].live
  ==>
    UseFault();
    RemoveAt(channel[s], position);
  end;

end;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "an echo never loads the timestamp"
  forall d : Die do die[d].ts_source != BY_ECHO end;

invariant "W is measured on the die's own receive direction"
  forall d : Die do
    die[d].w_known -> die[d].w_from != d
  end;

invariant "only a correct marker pair validates the timestamp"
  forall d : Die do
    die[d].ts_valid -> die[d].ts_source = BY_MARKER
  end;

-- A die that sends exchange words while its peer has locked without
-- opening, or is still exchanging markers, loses them without a count.
invariant "no die runs while its peer is locked and closed or exchanging"
  forall d : Die do forall p : Die do
    (d != p & die[d].state = RUN) ->
      !(die[p].state = MARKER | (die[p].state = LOCKED & !started))
  end end;

invariant "lock decisions agree without a fault"
  (faults_left = FAULT_BUDGET) ->
    !exists d : Die do exists p : Die do
      d != p & die[d].state = RUN & die[p].state = LOCK_ERROR
    end end;

-- A lock error is left only by software, so once one is raised for a cause
-- (a direction outside the window, or a start count passed after a fault)
-- the model asks nothing more of the link.
liveness "both dies reach RUN on a healthy link"
  (forall d : Die do die[d].state = RUN end &
   forall d : Die do window_ok[d] end)
  | (exists d : Die do die[d].state = LOCK_ERROR end &
     (early_start | exists d : Die do !window_ok[d] end));
