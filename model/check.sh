set -u

build=build/model
threads=4
limit=300
mkdir -p $build

# NAME SOURCE SETTINGS
runs="
messages-epochs messages LINES=2,WAYS=1,EPOCHS=true
messages-ways messages LINES=3,WAYS=2,EPOCHS=false
pipeline pipeline -
"
broken="
messages-broken messages LINES=2,WAYS=1,EPOCHS=true,SKIP_VICTIM_CHECK=true
pipeline-broken pipeline NO_W_FORWARD=true
"

compile() {
    cp model/$2.m $build/$1.m || return 1
    for setting in $(echo "$3" | tr , ' '); do
        [ "$setting" = - ] && continue
        name=${setting%%=*}
        value=${setting#*=}
        grep -q "^  $name: " $build/$1.m || { echo "$1: no constant $name"; return 1; }
        sed -i "s/^  $name: [^;]*;/  $name: $value;/" $build/$1.m
    done
    rumur --threads $threads --deadlock-detection stuck $build/$1.m -o $build/$1.c || return 1
    cc -O2 -mcx16 -o $build/$1 $build/$1.c -lpthread
}

verify() {
    start=$(date +%s)
    timeout $limit ./$build/$1 > $build/$1.log 2>&1
    code=$?
    states=$(grep -o '[0-9]* states, [0-9]* rules fired' $build/$1.log)
    echo "$1: exit $code, ${states:-no count}, $(( $(date +%s) - start )) s"
    return $code
}

# MODELS
status=0
echo "$runs" | while read name source settings; do
    [ -n "$name" ] || continue
    compile $name $source $settings || exit 1
    verify $name
    if [ $? -ne 0 ] || ! grep -q "No error found" $build/$name.log; then
        echo "$name: FAILED, see $build/$name.log"
        exit 1
    fi
done || status=1

# BROKEN VARIANTS
# Each must be caught, so a pass or a time-out fails the target.
echo "$broken" | while read name source settings; do
    [ -n "$name" ] || continue
    compile $name $source $settings || exit 1
    verify $name
    if [ $? -eq 1 ] && grep -q "error(s) found" $build/$name.log; then
        echo "$name: caught: $(grep -m1 -o 'Assertion failed.*\|read of undefined.*\|[a-z ]*deadlock[a-z ]*\|liveness.*failed' $build/$name.log)"
    else
        echo "$name: FAILED, the fault was not caught"
        exit 1
    fi
done || status=1

exit $status
